#!/usr/bin/env python3
"""Cells of the start layout that an ECO step moved or removed, against the limit of its sign-off configuration."""

import argparse
import sys
import tomllib
from pathlib import Path

FILL = "sg13g2_fill"
SRAM = "RM_IHPSG13_"


def fail(message):
    print(f"moved-cells FAIL: {message}")
    sys.exit(1)


# Name, master, origin and orientation of every component; a statement that does not parse is an error
def read_components(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    units = None
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                break
        else:
            fail(f"no COMPONENTS section in {path}")
        text = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            fail(f"COMPONENTS section of {path} does not end")
    statements = [item.split() for item in "".join(text).split(";") if item.strip()]

    components = {}
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            fail(f"unread component in {path}: {' '.join(words)[:120]}")
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                if words[index + 1] != "(" or words[index + 4] != ")":
                    fail(f"unread placement of {name} in {path}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None and "UNPLACED" not in words:
            fail(f"no placement of {name} in {path}")
        components[name] = (master, place)
    if units is None or declared != len(components):
        fail(f"{path}: {len(components)} components read, {declared} declared, units {units}")
    return units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the step")
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF of the step, default that of the configuration")
    parser.add_argument("--list", type=Path, help="file for the names of the moved and removed cells")
    args = parser.parse_args()

    # Start, result and limit from the step's configuration
    if not args.config.is_file():
        fail(f"no configuration {args.config}")
    config = tomllib.loads(args.config.read_text())
    variables = config.get("vars", {})

    def expand(text):
        for key, value in variables.items():
            text = text.replace(f"${key}", value)
        return Path(text)
    limits = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "cells_moved"]
    if "start" not in config.get("frozen", {}) or len(limits) != 1:
        fail(f"{args.config} gives no start layout or no single cells_moved goal")
    limit = limits[0]
    start_def = expand(config["frozen"]["start"])
    final_def = args.def_file or expand(config["files"]["def"])

    start_units, start = read_components(start_def)
    final_units, final = read_components(final_def)
    if start_units != final_units:
        fail(f"units differ: {start_units} in {start_def}, {final_units} in {final_def}")

    # Every start cell but fill must stay where it was
    kept = resized = 0
    moved = []
    removed = []
    srams = []
    for name, (master, place) in start.items():
        if master.startswith(FILL):
            continue
        if master.startswith(SRAM):
            srams.append(name)
        if name not in final:
            removed.append(name)
        elif final[name][1] != place:
            moved.append(name)
        else:
            kept += 1
            resized += final[name][0] != master
    added = sum(1 for name, (master, _) in final.items() if name not in start and not master.startswith(FILL))
    counted = len(start) - sum(1 for master, _ in start.values() if master.startswith(FILL))

    for name in moved[:10]:
        before, after = start[name][1], final[name][1]
        if before is None or after is None:
            print(f"moved {name}: {before} -> {after}")
        else:
            distance = (abs(after[0] - before[0]) + abs(after[1] - before[1])) / start_units
            print(f"moved {name}: ({before[0] / start_units:.3f}, {before[1] / start_units:.3f}) {before[2]} -> "
                  f"({after[0] / start_units:.3f}, {after[1] / start_units:.3f}) {after[2]}, {distance:.2f} um")
    if args.list:
        args.list.write_text("".join(f"moved {name}\n" for name in moved) +
                             "".join(f"removed {name}\n" for name in removed))
    print(f"start {start_def}: {counted} cells without fill; final {final_def}")
    print(f"in place {kept} (of which {resized} resized), moved {len(moved)}, removed {len(removed)}, "
          f"added {added}")

    misses = []
    if len(moved) + len(removed) > limit:
        misses.append(f"{len(moved) + len(removed)} cells moved or removed, limit {limit}")
    sram_misses = sorted(set(srams) & set(moved + removed))
    if not srams:
        misses.append(f"no SRAM in {start_def}")
    if sram_misses:
        misses.append(f"SRAM {', '.join(sram_misses)} moved or removed")
    if misses:
        fail("; ".join(misses))
    print(f"moved-cells PASS: {len(moved) + len(removed)} of at most {limit} cells moved or removed, "
          f"{len(srams)} SRAMs in place")


if __name__ == "__main__":
    main()
