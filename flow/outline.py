#!/usr/bin/env python3
"""Die and core of revision E, derived from its synthesized netlist without spares: a 1.5:1 die at 60% starting
utilization (macros and standard cells over the core), the core on the site and row grid, with revision A's
margins. The macros keep revision A's arrangement, so the script also checks that they fit with the planned
channel and reports the room that each part of the floorplan leaves."""

import argparse
import math
import sys
from pathlib import Path

from floorplan import (BANK, CORE_MARGIN_X, CORE_MARGIN_Y, DENSE, PEEL, RNG, ROW_HEIGHT, SCHEDULE, SITE_WIDTH,
                       read_instances, read_lef_sizes)

UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
DIE_AREA_LIMIT = 4100000.0

# Least room left for logic outside the macro rows: the east strip holds the egress pins' rows, the band above
# the peeling memory its capture rows, and the south edge east of the solver memories 102 pins
MIN_EAST_STRIP = 100.0
MIN_PEEL_BAND = 8 * ROW_HEIGHT
MIN_PIN_SEGMENT = 102 * 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channel", type=float, default=400.0)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--gap", type=float, default=80.0)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"outline: no instances read from {args.netlist}")
    cell_area = macro_area = 0.0
    unknown = set()
    macro_count = {}
    for master, _name in instances:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            macro_count[master] = macro_count.get(master, 0) + 1
        else:
            cell_area += width * height
    if unknown:
        sys.exit(f"outline: masters without a LEF: {' '.join(sorted(unknown))}")
    expected = {BANK: 4, SCHEDULE: 2, PEEL: 1, RNG: 1, DENSE: 1}
    if macro_count != expected:
        sys.exit(f"outline: macros {macro_count}, expected {expected}")

    # Each whole number of rows gives a die height; the width follows at 1.5:1 on the site grid. The outline
    # taken is the one whose utilization is nearest the target.
    core_goal = (cell_area + macro_area) / args.utilization
    best = None
    rows_guess = int(math.sqrt(core_goal / ASPECT) / ROW_HEIGHT)
    for rows in range(rows_guess - 40, rows_guess + 40):
        core_height = rows * ROW_HEIGHT
        die_height = core_height + 2 * CORE_MARGIN_Y
        sites = round((ASPECT * die_height - 2 * CORE_MARGIN_X) / SITE_WIDTH)
        core_width = sites * SITE_WIDTH
        die_width = core_width + 2 * CORE_MARGIN_X
        utilization = (cell_area + macro_area) / (core_width * core_height)
        candidate = (abs(utilization - args.utilization), rows, sites, utilization)
        if best is None or candidate < best:
            best = candidate
    _, rows, sites, utilization = best
    core_width = round(sites * SITE_WIDTH, 2)
    core_height = round(rows * ROW_HEIGHT, 2)
    die_width = round(core_width + 2 * CORE_MARGIN_X, 2)
    die_height = round(core_height + 2 * CORE_MARGIN_Y, 2)

    # The macros in revision A's arrangement
    bank_w, bank_h = sizes[BANK]
    sched_w, _ = sizes[SCHEDULE]
    spine_width = 2 * bank_w + sched_w + 2 * args.gap
    spine_height = 2 * bank_h + args.channel
    east_strip = core_width - spine_width
    south_row_width = sum(sizes[m][0] for m in (PEEL, RNG, DENSE)) + 2 * args.gap
    south_room = core_height - spine_height
    peel_band = south_room - sizes[PEEL][1] - 2 * args.halo
    pin_segment = die_width - (CORE_MARGIN_X + south_row_width + args.halo) - args.halo

    problems = []
    if abs(utilization - args.utilization) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {utilization:.4f} is not {args.utilization} within {UTILIZATION_TOLERANCE}")
    if die_width * die_height > DIE_AREA_LIMIT:
        problems.append(f"die {die_width * die_height:.0f} um2 over {DIE_AREA_LIMIT:.0f}")
    if east_strip < MIN_EAST_STRIP:
        problems.append(f"east strip {east_strip:.1f} um < {MIN_EAST_STRIP}")
    if peel_band < MIN_PEEL_BAND:
        problems.append(f"rows above the peeling memory {peel_band:.1f} um < {MIN_PEEL_BAND:.1f}")
    if pin_segment < MIN_PIN_SEGMENT:
        problems.append(f"south pin segment {pin_segment:.1f} um < {MIN_PIN_SEGMENT}")

    report = [
        f"cell area       {cell_area:12.0f} um2",
        f"macro area      {macro_area:12.0f} um2",
        f"utilization     {utilization:12.4f}",
        f"die             {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
        f"aspect {die_width / die_height:.4f}",
        f"core            {core_width:.2f} x {core_height:.2f} um ({rows} rows of {sites} sites)",
        f"spine           {spine_width:.2f} x {spine_height:.2f} um, channel {args.channel:.1f} um",
        f"east strip      {east_strip:.2f} um",
        f"south of spine  {south_room:.2f} um",
        f"rows over peel  {peel_band:.2f} um",
        f"south pins      {pin_segment:.2f} um",
    ]
    print("\n".join(report))
    if problems:
        sys.exit("outline: " + "; ".join(problems))

    lines = [
        f"# Generated by flow/outline.py from {Path(args.netlist).name}; do not edit",
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
        f"export CORE_AREA = {CORE_MARGIN_X:.2f} {CORE_MARGIN_Y:.2f} {CORE_MARGIN_X + core_width:.2f} "
        f"{CORE_MARGIN_Y + core_height:.2f}",
        f"export FLOORPLAN_UTILIZATION = {utilization:.4f}",
        f"export FLOORPLAN_CELL_AREA = {cell_area:.0f}",
        f"export FLOORPLAN_MACRO_AREA = {macro_area:.0f}",
        f"export FLOORPLAN_CHANNEL = {args.channel}",
        f"export FLOORPLAN_HALO = {args.halo}",
        f"export FLOORPLAN_GAP = {args.gap}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
