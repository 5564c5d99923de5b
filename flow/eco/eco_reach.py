#!/usr/bin/env python3
"""Reach of every spare used by revision E1 to the pins of the nets it joins."""

import argparse
import json
import os
import re
import sys

from eco_layout import Def, LayoutError, Lef, unescape

REACH = 250.0
HELD_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")


def read_changes(path):
    with open(path) as handle:
        changes = json.load(handle)
    if not isinstance(changes, dict):
        raise LayoutError(f"{path}: not a JSON object")
    for key in ("cause_net", "cause_driver"):
        if not isinstance(changes.get(key), str) or not changes[key]:
            raise LayoutError(f"{path}: {key} must name a net or cell")
    spares = changes.get("spares")
    if not isinstance(spares, list) or not spares:
        raise LayoutError(f"{path}: spares must be a list with at least one spare")
    for entry in spares:
        if not isinstance(entry, dict) or not isinstance(entry.get("cell"), str) \
                or not isinstance(entry.get("cluster"), int) or not isinstance(entry.get("nets"), list) \
                or not entry["nets"] or not all(isinstance(n, str) and n for n in entry["nets"]):
            raise LayoutError(f"{path}: spare entry {entry} needs a cell, a cluster number and a list of nets")
    return unescape(changes["cause_net"]), unescape(changes["cause_driver"]), spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    cause_net, cause_driver, spares = read_changes(args.changes)
    lef = Lef(args.lef)
    layout = Def(args.def_path, lef)
    um = 1.0 / layout.dbu

    rows = []
    failures = []
    for entry in spares:
        cell = unescape(entry["cell"])
        cluster = entry["cluster"]
        if cell == cause_driver:
            for name in entry["nets"]:
                rows.append([cell, str(cluster), name, "-", "-", "-", "exempt (drives the cause net)"])
            continue
        if cell not in layout.components:
            failures.append(f"{cell}: no such cell in the DEF")
            rows.append([cell, str(cluster), "-", "-", "-", "-", "FAIL missing cell"])
            continue
        numbered = re.match(r"spare_(\d+)_", cell)
        if numbered and int(numbered.group(1)) != cluster:
            failures.append(f"{cell}: listed in cluster {cluster}")
            rows.append([cell, str(cluster), "-", "-", "-", "-", f"FAIL cell of cluster {numbered.group(1)}"])
            continue
        for name in entry["nets"]:
            net = layout.net(name)
            if net is None:
                failures.append(f"{cell}: net {name} not in the DEF")
                rows.append([cell, str(cluster), name, "-", "-", "-", "FAIL missing net"])
                continue
            own = [(c, p) for c, p in net.pins if c == cell]
            others = [(c, p) for c, p in net.pins if c != cell]
            if not own:
                failures.append(f"{cell}: no pin on {name}")
                rows.append([cell, str(cluster), name, "-", "-", "-", "FAIL no pin of the cell on the net"])
                continue
            if net.name == cause_net:
                rows.append([cell, str(cluster), name, "/".join(own[0]), "-", "-", "exempt (cause net)"])
                continue
            if not others:
                failures.append(f"{cell}: {name} has no other pin")
                rows.append([cell, str(cluster), name, "/".join(own[0]), "-", "-", "FAIL no other pin"])
                continue
            farthest = None
            for spare_pin in own:
                x0, y0 = layout.pin_position(*spare_pin)
                for other in others:
                    x1, y1 = layout.pin_position(*other)
                    distance = (abs(x1 - x0) + abs(y1 - y0)) * um
                    if farthest is None or distance > farthest[0]:
                        farthest = (distance, spare_pin, other)
            distance, spare_pin, other = farthest
            ok = distance <= REACH
            if not ok:
                failures.append(f"{cell}: {other[0]}/{other[1]} on {name} at {distance:.1f} um")
            rows.append([cell, str(cluster), name, "/".join(spare_pin), "/".join(other), f"{distance:.1f}",
                         "PASS" if ok else "FAIL over 250 um"])

    # The cause net, for the record
    net = layout.net(cause_net)
    cause = []
    if net is None:
        failures.append(f"cause net {cause_net} not in the DEF")
    else:
        if not any(c == cause_driver for c, _ in net.pins):
            failures.append(f"cause driver {cause_driver} has no pin on {cause_net}")
        points = [(c, p, layout.pin_position(c, p)) for c, p in net.pins]
        xs = [pt[0] for _, _, pt in points]
        ys = [pt[1] for _, _, pt in points]
        cause.append(f"Cause net {net.name} (exempt from the reach rule): {len(points)} pins, routed "
                     f"{net.length() * um:.1f} um ({net.length(HELD_LAYERS) * um:.1f} um above Metal4), "
                     f"pin box {(max(xs) - min(xs)) * um:.1f} x {(max(ys) - min(ys)) * um:.1f} um")
        for c, p, (x, y) in points:
            role = "driver" if layout.drives(c, p) else "load"
            cause.append(f"  {c}/{p}".ljust(44) + f"{role:7s} ({x * um:9.3f}, {y * um:9.3f})")

    title = ["cell", "cluster", "net", "spare pin", "farthest pin", "um", "result"]
    widths = [max(len(str(r[k])) for r in rows + [title]) for k in range(len(title))]
    table = ["  ".join(str(v).rjust(w) if k in (1, 5) else str(v).ljust(w)
                       for k, (v, w) in enumerate(zip(r, widths))).rstrip() for r in [title] + rows]
    lines = [
        "Revision E1: reach of the spares used",
        f"DEF      {args.def_path}",
        f"changes  {args.changes}",
        "",
        f"Every spare must lie within {REACH:.0f} um of every pin on each net it joins. The distance is Manhattan,",
        "from the spare's own pin on that net to every other pin on it, between LEF pin shape centres as",
        "placed. The cause net's driver and the cause net itself are exempt.",
        "",
    ] + table + [""] + cause + [""]
    if failures:
        lines.append(f"FAIL: {len(failures)} problems: " + "; ".join(failures))
    else:
        lines.append(f"PASS: {len(spares)} spares, every joined pin within {REACH:.0f} um")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"eco_reach: {error}")
