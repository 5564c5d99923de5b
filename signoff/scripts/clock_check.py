#!/usr/bin/env python3
"""Core clock insertion delay and skew, and SRAM-to-capture skew, at each corner and mode."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELL_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C", "typ": "typ_1p20V_25C"}


def fail(message):
    print(f"clock-check FAIL: {message}")
    sys.exit(1)


def measure(args, macros, corner, mode, spef):
    libs = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CELL_CORNER[corner]}.lib"]
    libs += [KIT / f"sg13g2_sram/lib/{macro}_{SRAM_CORNER[corner]}.lib" for macro in macros]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    lefs += [KIT / f"sg13g2_sram/lef/{macro}.lef" for macro in macros]
    sdc = Path(f"flow/constraints/tonlesap_fec_{mode}.sdc")
    for path in [*libs, *lefs, sdc, args.def_file, *([spef] if spef else [])]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(map(str, lefs)), CLOCK_LIBS=" ".join(map(str, libs)),
                       CLOCK_DEF=str(args.def_file), CLOCK_SDC=str(sdc), CLOCK_SPEF=str(spef or ""),
                       CLOCK_RC=str(PLATFORM / "setRC.tcl"))
    log = args.work / f"{corner}_{mode}.log"
    script = Path(__file__).resolve().parent / "clock_check.tcl"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode} at {corner} {mode}, see {log}")

    figures = {"sram": []}
    for line in log.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "tree":
            figures["tree"] = words[1]
            figures["direct"] = int(words[2])
        elif words[0] == "sinks":
            figures["sinks"] = int(words[1])
            figures["latest"] = (float(words[2]), words[3])
            figures["earliest"] = (float(words[4]), words[5])
        elif words[0] == "sram":
            figures["sram"].append((words[1], words[2], int(words[3]), int(words[4]), float(words[5]), words[6]))
    if "tree" not in figures or "sinks" not in figures or figures["sinks"] == 0:
        fail(f"no clock sinks measured at {corner} {mode}, see {log}")
    if len(figures["sram"]) < len(macros):
        fail(f"{len(figures['sram'])} SRAM clock pins measured at {corner} {mode}, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a corner; without one, wires are estimated from placement")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CELL_CORNER))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--max-insertion", type=float, default=2.7)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--max-sram-skew", type=float, default=0.2)
    args = parser.parse_args()

    macros = json.loads(args.design.read_text())["macros"]
    spefs = dict(item.split("=", 1) for item in args.spef)
    args.work.mkdir(parents=True, exist_ok=True)

    misses = []
    ideal = False
    for corner in args.corners:
        for mode in args.modes:
            figures = measure(args, macros, corner, mode, spefs.get(corner))
            scene = f"{corner}/{mode}"
            latest, latest_pin = figures["latest"]
            earliest, earliest_pin = figures["earliest"]
            wires = "extracted" if corner in spefs else "estimated"
            registers = sum(item[2] for item in figures["sram"])
            if figures["tree"] == "ideal":
                ideal = True
                print(f"{scene:12} ideal clocks, {figures['sinks']} sinks of clk, {len(figures['sram'])} SRAM clock "
                      f"pins with {registers} capture registers, nothing to measure before the tree")
            else:
                worst = max(figures["sram"], key=lambda item: item[4])
                print(f"{scene:12} propagated clocks, {wires} wires, {figures['sinks']} sinks: "
                      f"insertion {latest:.3f} ns at {latest_pin}, skew {latest - earliest:.3f} ns "
                      f"(earliest {earliest_pin})")
                print(f"{scene:12} {len(figures['sram'])} SRAM clock pins, {registers} capture registers, "
                      f"worst macro clocked {worst[4]:+.3f} ns after {worst[5]}")
            if figures["tree"] != "ideal" and figures["direct"]:
                misses.append(f"{scene} {figures['direct']} sinks on the clock port's own net")
            if latest > args.max_insertion:
                misses.append(f"{scene} insertion {latest:.3f} ns")
            if latest - earliest > args.max_skew:
                misses.append(f"{scene} skew {latest - earliest:.3f} ns")
            for macro, pin, count, outside, skew, register in figures["sram"]:
                if count == 0:
                    misses.append(f"{scene} {macro}/{pin} has no capture register")
                if outside:
                    misses.append(f"{scene} {macro}/{pin} drives {outside} registers outside its wrapper")
                if skew > args.max_sram_skew:
                    misses.append(f"{scene} {macro}/{pin} {skew:+.3f} ns")

    if ideal:
        fail("no clock tree, clocks are ideal" + (f"; also {len(misses)} misses" if misses else ""))
    if misses:
        fail(f"{len(misses)} misses: " + ", ".join(misses[:6]) + (" ..." if len(misses) > 6 else ""))
    print(f"clock-check PASS: insertion, skew and SRAM capture skew within {args.max_insertion}, "
          f"{args.max_skew} and {args.max_sram_skew} ns at {' '.join(args.corners)} in {' '.join(args.modes)}")


if __name__ == "__main__":
    main()
