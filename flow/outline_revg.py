#!/usr/bin/env python3
"""Die and core of revision G: the smallest 1.5:1 outline, from 60% starting utilization of its netlist up, in
which every macro row of the chosen arrangement fits the core's width and the stack fits its height, within the
die goal."""

import argparse
import sys
from pathlib import Path

from floorplan import CORE_MARGIN_X, CORE_MARGIN_Y, PEEL, RNG, DENSE, ROW_HEIGHT, SCHEDULE, SITE_WIDTH, \
    read_instances, read_lef_sizes

BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ASPECT = 1.5
UTILIZATION = 0.60
DIE_AREA_GOAL = 3100000.0
MIN_PIN_SEGMENT = 102 * 2.0


def rows_and_stack(arrangement, sizes, channel, halo, side_gap, back_gap, band):
    """Each macro row's width, and the stack's height from the north edge down, for the arrangement."""
    bank_w, bank_h = sizes[BANK]
    sched_w, sched_h = sizes[SCHEDULE]
    peel_w, peel_h = sizes[PEEL]
    rng_w, rng_h = sizes[RNG]
    dense_w, _ = sizes[DENSE]
    # u_peel stands at the west end of the second bank row and hangs below it, beside the row under the banks
    # The east bank column stands over the second macro of the row under the banks
    under_first = sched_w if arrangement == "A" else rng_w
    bank_row = peel_w + side_gap + under_first + side_gap + bank_w
    schedule_row = 2 * sched_w + side_gap
    table_row = rng_w + dense_w + side_gap
    if arrangement == "A":
        rows = {"north banks": bank_row, "south banks and u_peel": bank_row,
                "schedule pair beside u_peel": peel_w + side_gap + schedule_row, "table and dense core": table_row}
        stack = bank_h + channel + bank_h + back_gap + sched_h + halo + band + halo + rng_h
        south_row = table_row
    elif arrangement == "B":
        rows = {"north banks": bank_row, "south banks and u_peel": bank_row,
                "table and dense core beside u_peel": peel_w + side_gap + table_row, "schedule pair": schedule_row}
        stack = bank_h + channel + bank_h + max(back_gap + rng_h, peel_h - bank_h) + halo + band + halo + sched_h
        south_row = schedule_row
    else:
        sys.exit(f"outline_revg: no arrangement {arrangement}")
    return rows, stack, south_row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--arrangement", required=True)
    parser.add_argument("--channel", type=float, default=400.0)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--side-gap", type=float, default=40.0)
    parser.add_argument("--back-gap", type=float, default=2 * ROW_HEIGHT)
    parser.add_argument("--min-band", type=float, default=24 * ROW_HEIGHT)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--die-goal", type=float, default=DIE_AREA_GOAL)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"outline_revg: no instances read from {args.netlist}")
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
        sys.exit(f"outline_revg: masters without a LEF: {' '.join(sorted(unknown))}")
    expected = {BANK: 4, SCHEDULE: 2, PEEL: 1, RNG: 1, DENSE: 1}
    if macro_count != expected:
        sys.exit(f"outline_revg: macros {macro_count}, expected {expected}")

    # Start at the utilization asked for and add rows until the arrangement fits
    core_goal = (cell_area + macro_area) / args.utilization
    rows = 1
    while rows * ROW_HEIGHT * round((ASPECT * (rows * ROW_HEIGHT + 2 * CORE_MARGIN_Y) - 2 * CORE_MARGIN_X)
                                    / SITE_WIDTH) * SITE_WIDTH < core_goal:
        rows += 1
    while True:
        core_height = round(rows * ROW_HEIGHT, 2)
        die_height = round(core_height + 2 * CORE_MARGIN_Y, 2)
        sites = round((ASPECT * die_height - 2 * CORE_MARGIN_X) / SITE_WIDTH)
        core_width = round(sites * SITE_WIDTH, 2)
        die_width = round(core_width + 2 * CORE_MARGIN_X, 2)
        utilization = (cell_area + macro_area) / (core_width * core_height)
        widths, stack, south_row = rows_and_stack(args.arrangement, sizes, args.channel, args.halo, args.side_gap,
                                                  args.back_gap, args.min_band)
        pin_segment = core_width - south_row - 2 * args.halo
        fits = (utilization <= args.utilization + 1e-9 and max(widths.values()) <= core_width
                and stack <= core_height and pin_segment >= MIN_PIN_SEGMENT)
        if fits or die_width * die_height > args.die_goal:
            break
        rows += 1

    band = core_height - (stack - args.min_band)
    report = [
        f"arrangement     {args.arrangement}",
        f"cell area       {cell_area:12.0f} um2",
        f"macro area      {macro_area:12.0f} um2",
        f"utilization     {utilization:12.4f} (asked {args.utilization})",
        f"die             {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
        f"aspect {die_width / die_height:.4f} (goal {args.die_goal:.0f} um2)",
        f"core            {core_width:.2f} x {core_height:.2f} um ({rows} rows of {sites} sites)",
    ]
    report += [f"row             {name:36s} {width:8.2f} um" for name, width in widths.items()]
    report += [f"stack           {stack - args.min_band:.2f} um of macros, halos and channel, solver band {band:.2f} um "
               f"(at least {args.min_band:.2f})",
               f"south pins      {pin_segment:.2f} um (at least {MIN_PIN_SEGMENT:.0f})"]
    print("\n".join(report))

    problems = [f"{name} row {width:.2f} um wider than the core's {core_width:.2f}"
                for name, width in widths.items() if width > core_width]
    if stack > core_height:
        problems.append(f"stack {stack:.2f} um taller than the core's {core_height:.2f}")
    if pin_segment < MIN_PIN_SEGMENT:
        problems.append(f"south pin segment {pin_segment:.2f} um < {MIN_PIN_SEGMENT:.0f}")
    if die_width * die_height > args.die_goal:
        problems.append(f"die {die_width * die_height:.0f} um2 over the goal of {args.die_goal:.0f}")
    if problems:
        sys.exit("outline_revg: " + "; ".join(problems))

    lines = [
        f"# Generated by flow/outline_revg.py from {Path(args.netlist).name}; do not edit",
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
        f"export CORE_AREA = {CORE_MARGIN_X:.2f} {CORE_MARGIN_Y:.2f} {CORE_MARGIN_X + core_width:.2f} "
        f"{CORE_MARGIN_Y + core_height:.2f}",
        f"export FLOORPLAN_UTILIZATION = {utilization:.4f}",
        f"export FLOORPLAN_CELL_AREA = {cell_area:.0f}",
        f"export FLOORPLAN_MACRO_AREA = {macro_area:.0f}",
        f"export FLOORPLAN_ARRANGEMENT = {args.arrangement}",
        f"export FLOORPLAN_CHANNEL = {args.channel}",
        f"export FLOORPLAN_HALO = {args.halo}",
        f"export FLOORPLAN_SIDE_GAP = {args.side_gap}",
        f"export FLOORPLAN_BACK_GAP = {args.back_gap}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
