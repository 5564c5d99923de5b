#!/usr/bin/env python3
"""Core clock insertion delay and skew, SRAM-to-capture skew, and the clock arrival at the stream port
registers against a reference level, at each corner and mode."""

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


def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            fail(f"{option} {item} is not NAME=VALUE")
        key, value = item.split("=", 1)
        found[key] = value
    return found


def run(work, name, def_file, macros, corner, sdc, spef, measure):
    libs = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CELL_CORNER[corner]}.lib"]
    libs += [KIT / f"sg13g2_sram/lib/{macro}_{SRAM_CORNER[corner]}.lib" for macro in macros]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    lefs += [KIT / f"sg13g2_sram/lef/{macro}.lef" for macro in macros]
    for path in [*libs, *lefs, sdc, def_file, *([spef] if spef else [])]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(map(str, lefs)), CLOCK_LIBS=" ".join(map(str, libs)),
                       CLOCK_DEF=str(def_file), CLOCK_SDC=str(sdc), CLOCK_SPEF=str(spef or ""),
                       CLOCK_RC=str(PLATFORM / "setRC.tcl"), CLOCK_MEASURE=measure)
    environment.pop("TIMING_VIEWS", None)
    if measure == "ports":
        environment["TIMING_VIEWS"] = "1"
    log = work / f"{name}.log"
    script = Path(__file__).resolve().parent / "clock_check.tcl"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out at {name}, see {log}")
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode} at {name}, see {log}")

    figures = {"sram": [], "port_registers": [], "port_other": [], "port_through": [], "port_gates": [],
               "port_diodes": [], "inverted": []}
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
        elif words[0] == "flops":
            figures["flops"] = int(words[1])
            figures["flop_latest"] = (float(words[2]), words[3])
            figures["flop_earliest"] = (float(words[4]), words[5])
        elif words[0] == "sram":
            figures["sram"].append({"pin": f"{words[1]}/{words[2]}", "count": int(words[3]),
                                    "outside": int(words[4]), "clock": float(words[5]),
                                    "first": float(words[6]), "first_register": words[7],
                                    "last": float(words[8]), "last_register": words[9]})
        elif words[0] == "ports":
            figures["ports"] = (int(words[1]), int(words[2]))
        elif words[0] == "port_register":
            figures["port_registers"].append((words[1], float(words[2]), words[3], words[4]))
        elif words[0] == "port_gate":
            figures["port_gates"].append((words[1], float(words[2])))
        elif words[0] in ("port_other", "port_through"):
            figures[words[0]].append(words[1])
        elif words[0] == "port_diode":
            figures["port_diodes"].append(words[1])
        elif words[0] == "inverted":
            figures["inverted"].append((words[1], float(words[2]), float(words[3])))
    if "tree" not in figures or "sinks" not in figures or figures["sinks"] == 0:
        fail(f"no clock sinks measured at {name}, see {log}")
    if measure == "tree" and len(figures["sram"]) < len(macros):
        fail(f"{len(figures['sram'])} SRAM clock pins measured at {name}, see {log}")
    if measure == "ports" and ("ports" not in figures or not figures["port_registers"]):
        fail(f"no port registers found at {name}, see {log}")
    figures["log"] = log
    return figures


def port_figures(figures, scene, work, misses):
    """Mean, earliest and latest clock arrival over the port registers, with their list written out."""
    registers = figures["port_registers"]
    times = [item[1] for item in registers]
    with open(work / f"{scene}_port_registers.txt", "w") as handle:
        for name, time, master, role in sorted(registers):
            handle.write(f"{name} {time:.4f} {master} {role}\n")
    for name in figures["port_other"]:
        misses.append(f"{scene} port logic reaches {name}, which is no register of clk")
    if figures["port_diodes"]:
        print(f"{scene:12} {len(figures['port_diodes'])} antenna diodes on port nets, no registers, left out")
    for name, time in sorted(figures["port_gates"]):
        print(f"{scene:12} port logic reaches the clock gate enable {name}, clock pin at {time:.3f} ns, "
              "left out of the mean")
    roles = {}
    for item in registers:
        roles[item[3]] = roles.get(item[3], 0) + 1
    return {"mean": sum(times) / len(times), "earliest": min(times), "latest": max(times),
            "count": len(registers), "roles": roles, "through": len(figures["port_through"]),
            "sink_latest": figures["latest"][0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a corner; without one, wires are estimated from placement")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CELL_CORNER))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode; default flow/constraints/tonlesap_fec_MODE.sdc")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--max-insertion", type=float, default=2.7)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--max-sram-skew", type=float, default=0.2,
                        help="how much later than its earliest capture register a macro may be clocked")
    parser.add_argument("--sram-early-within-cap", action="store_true",
                        help="bound how much earlier than its latest capture register a macro may be clocked "
                             "by what the skew cap leaves over the spread at the flops")
    parser.add_argument("--balance-corners", nargs="*", default=[], choices=sorted(CELL_CORNER),
                        help="corners at which the mean clock arrival at the port registers is measured")
    parser.add_argument("--reference-def", type=Path, help="layout of the reference level, measured in this run")
    parser.add_argument("--reference-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--reference-sdc", type=Path, default=Path("flow/constraints/tonlesap_fec_func.sdc"))
    parser.add_argument("--reference-design", type=Path, default=Path("design.json"))
    parser.add_argument("--reference-figure", action="append", default=[], metavar="CORNER=NS",
                        help="reference mean arrival given as a figure instead of measured")
    parser.add_argument("--reference-source", default="", help="where the given reference figures come from")
    parser.add_argument("--max-balance", type=float, default=0.1)
    args = parser.parse_args()

    macros = json.loads(args.design.read_text())["macros"]
    spefs = pairs(args.spef, "--spef")
    sdcs = {mode: Path(f"flow/constraints/tonlesap_fec_{mode}.sdc") for mode in args.modes}
    sdcs.update({mode: Path(path) for mode, path in pairs(args.sdc, "--sdc").items()})
    reference_spefs = pairs(args.reference_spef, "--reference-spef")
    reference_figures = {corner: float(value) for corner, value in pairs(args.reference_figure,
                                                                           "--reference-figure").items()}
    if args.reference_def and reference_figures:
        fail("give the reference as a layout or as figures, not both")
    if reference_figures and not args.reference_source:
        fail("reference figures need --reference-source")
    if (args.reference_def or reference_figures) and not args.balance_corners:
        fail("a balance reference needs --balance-corners")
    args.work.mkdir(parents=True, exist_ok=True)

    misses = []
    ideal = False
    late_bound = args.max_sram_skew
    for corner in args.corners:
        for mode in args.modes:
            scene = f"{corner}/{mode}"
            figures = run(args.work, f"{corner}_{mode}", args.def_file, macros, corner, sdcs[mode],
                          spefs.get(corner), "tree")
            latest, latest_pin = figures["latest"]
            earliest, earliest_pin = figures["earliest"]
            wires = "extracted" if corner in spefs else "estimated"
            registers = sum(item["count"] for item in figures["sram"])
            if figures["tree"] == "ideal":
                ideal = True
                print(f"{scene:12} ideal clocks, {figures['sinks']} sinks of clk, {len(figures['sram'])} SRAM clock "
                      f"pins with {registers} capture registers, nothing to measure before the tree")
                continue

            # Whole tree
            worst = max(figures["sram"], key=lambda item: item["clock"] - item["first"])
            print(f"{scene:12} propagated clocks, {wires} wires, {figures['sinks']} sinks: "
                  f"insertion {latest:.3f} ns at {latest_pin}, skew {latest - earliest:.3f} ns "
                  f"(earliest {earliest_pin})")
            for pin, tree, rising in figures["inverted"]:
                print(f"{scene:12} falling-edge sink {pin}: tree {tree:.3f} ns, its rising clock at {rising:.3f} ns")
            print(f"{scene:12} {len(figures['sram'])} SRAM clock pins, {registers} capture registers, "
                  f"worst macro clocked {worst['clock'] - worst['first']:+.3f} ns after {worst['first_register']}")
            if figures["direct"]:
                misses.append(f"{scene} {figures['direct']} sinks on the clock port's own net")
            if latest > args.max_insertion:
                misses.append(f"{scene} insertion {latest:.3f} ns")
            if latest - earliest > args.max_skew:
                misses.append(f"{scene} skew {latest - earliest:.3f} ns")

            # Macro to capture
            # Late is the macro's arrival less that of its earliest capture register, early is the arrival of
            # its latest capture register less the macro's. The early bound is what the skew cap leaves over
            # the spread of the flops' arrivals.
            if "flops" not in figures:
                fail(f"no flop sinks measured at {scene}, see {figures['log']}")
            spread = figures["flop_latest"][0] - figures["flop_earliest"][0]
            early_bound = args.max_skew - spread if args.sram_early_within_cap else None
            print(f"{scene:12} {figures['flops']} flop sinks from {figures['flop_earliest'][0]:.3f} to "
                  f"{figures['flop_latest'][0]:.3f} ns, spread {spread:.3f} ns; macro bounds: late at most "
                  f"{late_bound:+.3f} ns" + (f", early at most {early_bound:.3f} ns (cap {args.max_skew} less "
                                            f"the spread)" if early_bound is not None else ", early unbounded"))
            # The table is printed in the first mode; the others print only what misses
            table = mode == args.modes[0]
            if table:
                print(f"{scene:12}   {'macro clock pin':26} {'clock':>6} {'capture':>15} {'late':>7} {'early':>7}")
            for item in figures["sram"]:
                late = item["clock"] - item["first"]
                early = item["last"] - item["clock"]
                marks = []
                if item["count"] == 0:
                    misses.append(f"{scene} {item['pin']} has no capture register")
                    marks.append("no capture register")
                if item["outside"]:
                    misses.append(f"{scene} {item['pin']} drives {item['outside']} registers outside its wrapper")
                    marks.append("registers outside the wrapper")
                if late > late_bound:
                    misses.append(f"{scene} {item['pin']} {late:+.3f} ns late")
                    marks.append(f"late over {late_bound:+.3f}")
                if early_bound is not None and early > early_bound:
                    misses.append(f"{scene} {item['pin']} {early:.3f} ns early")
                    marks.append(f"early over {early_bound:.3f}")
                captures = f"{item['count']} {item['first']:.3f}-{item['last']:.3f}" if item["count"] else "0"
                if table or marks:
                    print(f"{scene:12}   {item['pin']:26} {item['clock']:6.3f} {captures:>15} {late:+7.3f} "
                          f"{early:+7.3f}  {'MISS ' + ', '.join(marks) if marks else 'ok'}")

    # Clock balance at the port registers
    balance = []
    for corner in args.balance_corners:
        scene = f"{corner}/balance"
        figures = run(args.work, f"{corner}_ports", args.def_file, macros, corner, sdcs.get("func", sdcs[args.modes[0]]),
                      spefs.get(corner), "ports")
        if figures["tree"] == "ideal":
            ideal = True
            continue
        own = port_figures(figures, corner, args.work, misses)
        own["wires"] = "extracted" if corner in spefs else "estimated"
        reference = None
        if args.reference_def:
            reference_macros = json.loads(args.reference_design.read_text())["macros"]
            figures = run(args.work, f"{corner}_reference_ports", args.reference_def, reference_macros, corner,
                          args.reference_sdc, reference_spefs.get(corner), "ports")
            if figures["tree"] == "ideal":
                fail(f"the reference layout {args.reference_def} has no clock tree")
            reference = port_figures(figures, f"{corner}_reference", args.work, misses)
            reference["wires"] = "extracted" if corner in reference_spefs else "estimated"
        elif reference_figures:
            if corner not in reference_figures:
                fail(f"no reference figure for {corner}")
            reference = {"mean": reference_figures[corner], "wires": "given"}
        balance.append((corner, own, reference))
        roles = ", ".join(f"{count} {role}" for role, count in sorted(own["roles"].items()))
        print(f"{scene:12} {own['count']} port registers ({roles}), {own['through']} port-to-port paths, "
              f"{own['wires']} wires: mean {own['mean']:.3f} ns, {own['earliest']:.3f} to {own['latest']:.3f}; "
              f"latest sink {own['sink_latest']:.3f} ns")
        if reference and "count" in reference:
            print(f"{scene:12} reference {reference['count']} port registers, {reference['wires']} wires: mean "
                  f"{reference['mean']:.3f} ns, {reference['earliest']:.3f} to {reference['latest']:.3f}; "
                  f"latest sink {reference['sink_latest']:.3f} ns")

    if balance:
        source = (f"measured on {args.reference_def}" if args.reference_def
                  else f"given, {args.reference_source}" if reference_figures else "none")
        print(f"Mean clock arrival at the port registers, late, rising edge, without the block's derates and "
              f"with the clock port undriven; reference {source}")
        print(f"  {'corner':8} {'reference':>10} {'this level':>10} {'difference':>10} {'bound':>7}")
        for corner, own, reference in balance:
            if reference is None:
                print(f"  {corner:8} {'-':>10} {own['mean']:10.3f} {'-':>10} {'-':>7}")
                continue
            difference = own["mean"] - reference["mean"]
            verdict = "ok" if abs(difference) <= args.max_balance else "MISS"
            print(f"  {corner:8} {reference['mean']:10.3f} {own['mean']:10.3f} {difference:+10.3f} "
                  f"{args.max_balance:7.3f}  {verdict}")
            if verdict != "ok":
                misses.append(f"{corner} port registers {difference:+.3f} ns from the reference")

    if ideal:
        fail("no clock tree, clocks are ideal" + (f"; also {len(misses)} misses" if misses else ""))
    if misses:
        fail(f"{len(misses)} misses: " + ", ".join(misses[:6]) + (" ..." if len(misses) > 6 else ""))
    early = ", and early only by what the skew cap leaves over the flops' spread" if args.sram_early_within_cap else ""
    balanced = any(reference for _, _, reference in balance)
    print(f"clock-check PASS: insertion at most {args.max_insertion} ns and skew at most {args.max_skew} ns, every "
          f"macro clocked at most {late_bound:+.3f} ns after its capture registers{early}, at "
          f"{' '.join(args.corners)} in {' '.join(args.modes)}"
          + (f"; port registers within {args.max_balance} ns of the reference at {' '.join(args.balance_corners)}"
             if balanced else ""))


if __name__ == "__main__":
    main()
