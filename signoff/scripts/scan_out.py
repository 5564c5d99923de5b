#!/usr/bin/env python3
"""The RTL's scan outputs stay 0 through every run of the bench, at both edges of both clocks.

Builds the design's RTL and bench with the watch of scan_out_harness.sv in Verilator, as the sign-off bench is
built, and runs each of the bench's runs with the first clock's period added last. A run passes when the bench
passes and the watch saw edges of both clocks and no sample of scan_out other than 0. A run that fails, hangs or
leaves no count of the watch fails the check.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
             "--output-split-cfuncs", "1000"]
WATCH = re.compile(r"^SCAN_OUT CHECK clk_edges (\d+) pclk_edges (\d+) changes (\d+) nonzero (\d+)$", re.M)


def fail(message):
    print(f"scan-out FAIL: {message}")
    sys.exit(1)


def build(design, root, work, jobs):
    here = Path(__file__).resolve().parent
    bench = design["bench"]
    sources = [root / name for name in design["files"]]
    sram_dir = KIT / "sg13g2_sram/verilog"
    sources += [sram_dir / f"{macro}.v" for macro in design["macros"]]
    sources += sorted(sram_dir.glob("RM_IHPSG13_*_core_behavioral*.v"))
    sources += [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    sources += [root / name for name in bench["files"]]
    sources.append(here / "scan_out_harness.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {missing[0]}")
    options = [f"-I{root / name}" for name in (design.get("inc") or []) + (bench.get("inc") or [])]
    options += [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    obj = work / "obj"
    command = VERILATOR + options + ["--Mdir", str(obj), "--top-module", "scan_out_harness", "-o", "harness",
                                     "-j", str(jobs)] + [str(path) for path in sources]
    log = work / "build.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    binary = obj / "harness"
    if result.returncode != 0 or not binary.is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        fail("the harness did not build:\n" + "\n".join(tail))
    return binary


def run_one(binary, work, plusargs, period_ns, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = work / f"run.{name}.log"
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(binary),
               "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    text = log.read_text(errors="replace")
    bench_passed = code == 0 and "BENCH FAIL" not in text and \
        [line for line in text.splitlines() if line.startswith("BENCH ")][-1:] == ["BENCH PASS"]
    watch = WATCH.findall(text)
    first = next((line for line in text.splitlines() if line.startswith("SCAN_OUT FAIL")), "")
    return {"name": name, "log": log, "code": code, "bench": bench_passed, "watch": watch, "first": first,
            "seconds": time.time() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", type=Path, default=Path("."),
                        help="folder that the design's source paths start from; the runs start in the current one")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    root = args.root.resolve()
    design = json.loads(args.design.read_text())
    runs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    if not runs:
        fail("the design's bench has no runs")
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    binary = build(design, root, work, args.jobs)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(binary, work, plusargs, period_ns, args.timeout),
                                runs))

    faults = []
    clk_total = pclk_total = 0
    for result in results:
        if len(result["watch"]) != 1:
            words = f"no count of the watch (exit {result['code']})"
            faults.append(result["name"])
        else:
            clk_edges, pclk_edges, changes, nonzero = map(int, result["watch"][0])
            clk_total += clk_edges
            pclk_total += pclk_edges
            words = f"scan_out sampled at {clk_edges} clk and {pclk_edges} pclk edges, {nonzero} samples other than 0"
            if nonzero or not clk_edges or not pclk_edges:
                faults.append(result["name"])
        bench = "bench passed" if result["bench"] else f"bench failed (exit {result['code']})"
        if not result["bench"]:
            faults.append(result["name"])
        print(f"  {result['name']}: {bench}; {words} ({result['seconds']:.0f} s)")
        if result["first"]:
            print(f"    {result['first']}")

    if faults:
        fail(f"{len(set(faults))} of {len(results)} runs, see {work}")
    print(f"scan-out PASS: scan_out 0 at every edge of {clk_total} clk and {pclk_total} pclk edges in "
          f"{len(results)} runs, each of which passed the bench")


if __name__ == "__main__":
    main()
