#!/usr/bin/env python3
"""Four-state simulation of the RTL: no control output unknown after reset."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"


def fail(message):
    print(f"xcheck FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    here = Path(__file__).resolve().parent
    root = here.parent.parent
    design = json.loads(args.design.read_text())
    args.work.mkdir(parents=True, exist_ok=True)

    # Sources: the RTL, the kit's SRAM and cell models, and the bench
    sources = [Path(name).resolve() for name in design["files"]]
    sram_dir = KIT / "sg13g2_sram/verilog"
    sources += [sram_dir / f"{macro}.v" for macro in design["macros"]]
    sources += sorted(sram_dir.glob("RM_IHPSG13_*_core_behavioral*.v"))
    sources += [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    sources.append(here / "xcheck_tb.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {missing[0]}")
    file_list = args.work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # The simulator's command line is kept with the tools
    log = args.work / "xcheck.log"
    command = ["make", "--no-print-directory", "-s", "-C", str(root), "-f", "tools/ownchecks.mk",
               "four-state-sim", "SIM_TOP=xcheck_tb", f"SIM_FILES={file_list.resolve()}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
    except subprocess.TimeoutExpired:
        fail(f"time-out, see {log}")

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("STATUS read"):
            print(line)
    verdict = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    errors = [line for line in lines if "error" in line.lower() and not line.startswith("XCHECK")]
    if len(verdict) != 1:
        fail(f"no verdict, simulator exit code {result.returncode}, see {log}")
    if not verdict[0].startswith("XCHECK PASS"):
        fail(f"{verdict[0].removeprefix('XCHECK FAIL: ')}, see {log}")
    if result.returncode != 0:
        first = errors[0] if errors else "no message"
        fail(f"simulator exit code {result.returncode}, first error: {first}")
    print(f"xcheck PASS: {verdict[0].removeprefix('XCHECK PASS: ')}")


if __name__ == "__main__":
    main()
