#!/usr/bin/env python3
"""Holds the hand-off views of tonlesap_fec to the top level's ports and the routed layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok


def rtl_ports(path, top):
    """Every port bit of the top module and its direction, from an ANSI header."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(?:#\s*\([^()]*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no port list of module {top} in {path}")
    ports = {}
    direction = None
    width = None
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        match = re.fullmatch(r"(?:(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s+)?)?(\w+)", item)
        if not match:
            raise ValueError(f"port declaration not understood: '{item}'")
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        if direction is None:
            raise ValueError(f"port {match.group(4)} has no direction")
        name = match.group(4)
        if width is None:
            ports[name] = direction
        else:
            low, high = sorted(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def def_die(path):
    """Die width and height in microns."""
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise ValueError(f"DIEAREA or UNITS not understood in {path}")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


def lef_macro(path, top):
    """Size and pins of the block's macro: {name: {direction, use, layers}}."""
    macro = None
    size = None
    pins = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "layers": set(), "shapes": 0})
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].lower()
        elif pin is not None and words[0] == "LAYER":
            pin["layers"].add(words[1])
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            pin["shapes"] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if macro is None or size is None:
        raise ValueError(f"no macro {top} with a SIZE in {path}")
    return size, pins


def sta_ports(liberty, top, script, work):
    """Ports of the view as OpenSTA reads them: {name: (direction, is_clock)}."""
    ports_file = work / (Path(liberty).stem + ".ports")
    ports_file.unlink(missing_ok=True)
    environment = dict(os.environ, VIEWS_LIBERTY_FILE=str(liberty), VIEWS_CELL=top, VIEWS_PORTS=str(ports_file))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                         capture_output=True, text=True, timeout=600)
    (work / (Path(liberty).stem + ".sta.log")).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise ValueError(f"OpenSTA exited with {run.returncode} on {liberty}")
    if re.search(r"^(Error|\[ERROR)", run.stdout + run.stderr, re.M):
        raise ValueError(f"OpenSTA reported an error on {liberty}")
    if not ports_file.exists():
        raise ValueError(f"OpenSTA wrote no port list for {liberty}")
    ports = {}
    count = None
    for line in ports_file.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "port" and words[3] in ("0", "1"):
            ports[words[1]] = (words[2], words[3] == "1")
        elif len(words) == 2 and words[0] == "end" and count is None:
            count = int(words[1])
        else:
            raise ValueError(f"line of the port list not understood: '{line}'")
    if count != len(ports):
        raise ValueError(f"port list of {liberty} ends without its count")
    return ports


def liberty_facts(path):
    """Library name, nominal voltage and temperature, and the late clock-tree delay of clk at its first index."""
    text = Path(path).read_text()
    facts = {}
    for key, pattern in (("library", r"^\s*library\s*\(\s*(\S+?)\s*\)"),
                         ("voltage", r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)"),
                         ("temperature", r"^\s*nom_temperature\s*:\s*([-\d.eE+]+)")):
        match = re.search(pattern, text, re.M)
        facts[key] = match.group(1) if match else None
    clock = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    latency = None
    if clock:
        tree = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.eE+]+)",
                         clock.group(1))
        latency = float(tree.group(1)) if tree else None
    facts["latency"] = latency
    return facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="TOP_MODE_CORNER.lib")
    parser.add_argument("--conditions", nargs="+", required=True, help="CORNER:VOLTAGE:TEMPERATURE")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--ports-script", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    report = Report()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Files
    missing = [path for path in args.files if not Path(path).is_file() or Path(path).stat().st_size == 0]
    report.check(not missing, f"{len(args.files)} view files present and not empty" +
                 (f"; missing or empty: {' '.join(missing)}" if missing else ""))

    ports = rtl_ports(args.rtl, args.top)
    report.check(bool(ports), f"{len(ports)} port bits in the RTL of {args.top}")

    # Abstract
    size, pins = lef_macro(args.lef, args.top)
    die = def_die(args.def_file)
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
                 f"LEF size {size[0]:.3f} x {size[1]:.3f} um against the DEF's die {die[0]:.3f} x {die[1]:.3f} um")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    absent = [name for name in ports if name not in signals]
    extra = [name for name in signals if name not in ports]
    wrong = [f"{name} ({signals[name]['direction']})" for name in ports
             if name in signals and signals[name]["direction"] != ports[name]]
    shapeless = [name for name in ports if name in signals and not signals[name]["shapes"]]
    report.check(not absent and not extra and not wrong and not shapeless,
                 f"LEF has {len(signals)} signal pins for {len(ports)} port bits" +
                 "".join(f"; {label}: {' '.join(names[:8])}" for label, names in
                         (("absent", absent), ("extra", extra), ("wrong direction", wrong), ("no shape", shapeless))
                         if names))
    for use in ("power", "ground"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        layers = sorted({layer for name in supplies for layer in pins[name]["layers"]})
        report.check(len(supplies) == 1 and layers == [args.supply_layer] and pins[supplies[0]]["shapes"] > 0,
                     f"LEF {use} pin {' '.join(supplies) or '(none)'} on {' '.join(layers) or '(no layer)'}")

    # Timing views
    conditions = {}
    for item in args.conditions:
        corner, voltage, temperature = item.split(":")
        conditions[corner] = (float(voltage), float(temperature))
    latencies = {}
    for liberty in args.liberty:
        match = re.fullmatch(re.escape(args.top) + r"_(\w+)_(\w+)\.lib", Path(liberty).name)
        if not report.check(bool(match) and match.group(2) in conditions,
                            f"{Path(liberty).name} names a mode and a known corner"):
            continue
        mode, corner = match.groups()
        try:
            view = sta_ports(liberty, args.top, args.ports_script, work)
        except (ValueError, OSError, subprocess.TimeoutExpired) as error:
            report.check(False, f"{Path(liberty).name}: {error}")
            continue
        absent = [name for name in ports if name not in view]
        extra = [name for name in view if name not in ports]
        wrong = [f"{name} ({view[name][0]})" for name in ports if name in view and view[name][0] != ports[name]]
        clocks = sorted(name for name, (_, is_clock) in view.items() if is_clock)
        report.check(not absent and not extra and not wrong,
                     f"{Path(liberty).name} read by OpenSTA, {len(view)} ports" +
                     "".join(f"; {label}: {' '.join(names[:8])}" for label, names in
                             (("absent", absent), ("extra", extra), ("wrong direction", wrong)) if names))
        report.check(clocks == sorted(args.clocks),
                     f"{Path(liberty).name} clock pins {' '.join(clocks) or '(none)'}")
        facts = liberty_facts(liberty)
        voltage, temperature = conditions[corner]
        report.check(facts["library"] == f"{args.top}_{mode}_{corner}" and facts["voltage"] is not None
                     and facts["temperature"] is not None and abs(float(facts["voltage"]) - voltage) < 1e-6
                     and abs(float(facts["temperature"]) - temperature) < 1e-6,
                     f"{Path(liberty).name} library {facts['library']} at {facts['voltage']} V, "
                     f"{facts['temperature']} C")
        if report.check(facts["latency"] is not None,
                        f"{Path(liberty).name} late clock-tree delay of clk {facts['latency']} ns"):
            latencies.setdefault(mode, {})[corner] = facts["latency"]

    # One corner per view: the slower the corner, the longer the tree's delay
    for mode, times in sorted(latencies.items()):
        order = sorted(times, key=lambda corner: conditions[corner][0])
        values = [times[corner] for corner in order]
        report.check(all(a > b for a, b in zip(values, values[1:])),
                     f"mode {mode}: clock-tree delay falls with rising voltage, " +
                     ", ".join(f"{corner} {times[corner]:.3f}" for corner in order))

    verdict = "PASS" if report.failures == 0 else f"FAIL, {report.failures} misses"
    print(f"views: {verdict} ({len(args.files)} files, {len(ports)} port bits, {len(args.liberty)} timing views)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"FAIL  {error}")
        print("views: FAIL, the check could not run")
        sys.exit(1)
