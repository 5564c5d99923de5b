#!/usr/bin/env python3
"""Die and core of tonlesap_fec for the flow, with the netlist held to the outline's starting utilization."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SCHEDULE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PEEL = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
RNG = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DENSE = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Outline frozen with the RTL: 1.5:1 at 46% starting utilization of the frozen netlist
DIE_WIDTH = 2807.04
DIE_HEIGHT = 1871.10
CORE_MARGIN_X = 11.52
CORE_MARGIN_Y = 11.34
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005

# Least room left for logic outside the macro rows
MIN_EAST_STRIP = 300.0
MIN_SOUTH_BAND = 150.0
MIN_PIN_SEGMENT = 300.0

# Units by the region of the floorplan that they are placed in
REGIONS = {
    "spine": ["u_replay", "u_ingress", "u_bank", "u_sched"],
    "east strip": ["u_egress"],
    "south band": ["u_solver", "u_tuple", "u_regs", "u_peel", "u_rng", "u_dense", "u_cg_"],
    "south-east corner": ["u_apb", "u_cdc", "u_rst_"],
}


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def read_instances(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    result = []
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            result.append((match.group(1), match.group(2).lstrip("\\")))
    return result


def snap(value, step, up=True):
    count = value / step
    return (math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step


def region_of(name):
    for region, prefixes in REGIONS.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return region
    return "south band"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channel", type=float, default=320.0)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--gap", type=float, default=80.0)
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 in place of the netlist's, for a netlist with units missing")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"floorplan: no instances read from {args.netlist}")

    # Areas
    cell_area = 0.0
    macro_area = 0.0
    unit_area = {region: 0.0 for region in REGIONS}
    macro_count = {}
    unknown = set()
    for master, name in instances:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            macro_count[master] = macro_count.get(master, 0) + 1
        else:
            cell_area += width * height
            unit_area[region_of(name)] += width * height
    if unknown:
        sys.exit(f"floorplan: masters without a LEF: {' '.join(sorted(unknown))}")
    expected = {BANK: 4, SCHEDULE: 2, PEEL: 1, RNG: 1, DENSE: 1}
    if macro_count != expected:
        sys.exit(f"floorplan: macros {macro_count}, expected {expected}")

    netlist_cell_area = cell_area
    if args.cell_area:
        scale = args.cell_area / cell_area
        unit_area = {region: area * scale for region, area in unit_area.items()}
        cell_area = args.cell_area

    # Frozen outline. A netlist that no longer gives the starting utilization on it is refused, since the
    # die is a fixed property of the block that chip integration plans around.
    margin_x = CORE_MARGIN_X
    margin_y = CORE_MARGIN_Y
    die_width = DIE_WIDTH
    die_height = DIE_HEIGHT
    core_width = round(die_width - 2 * margin_x, 2)
    core_height = round(die_height - 2 * margin_y, 2)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit(f"floorplan: the netlist gives {utilization:.4f} utilization on the frozen core, "
                 f"not {UTILIZATION} within {UTILIZATION_TOLERANCE}")

    # Macro rows against the core
    bank_w, bank_h = sizes[BANK]
    sched_w, sched_h = sizes[SCHEDULE]
    spine_width = 2 * bank_w + sched_w + 2 * args.gap
    east_strip = core_width - spine_width
    spine_height = 2 * bank_h + args.channel
    south_macro_h = max(sizes[m][1] for m in (PEEL, RNG, DENSE))
    south_band = core_height - spine_height - south_macro_h - 2 * args.halo
    south_row_width = sum(sizes[m][0] for m in (PEEL, RNG, DENSE)) + 2 * args.gap
    pin_segment = core_width - south_row_width - args.halo
    sched_channel = args.channel + 2 * (bank_h - sched_h)

    problems = []
    if east_strip < MIN_EAST_STRIP:
        problems.append(f"east strip {east_strip:.1f} um < {MIN_EAST_STRIP}")
    if south_band < MIN_SOUTH_BAND:
        problems.append(f"south band {south_band:.1f} um < {MIN_SOUTH_BAND}")
    if pin_segment < MIN_PIN_SEGMENT:
        problems.append(f"south pin segment {pin_segment:.1f} um < {MIN_PIN_SEGMENT}")

    # Rows left for each region, halos taken off
    rows = {
        "spine": (2 * bank_w + args.gap) * (args.channel - 2 * args.halo)
                 + (sched_w + args.gap) * (sched_channel - 2 * args.halo),
        "east strip": (east_strip - args.halo) * core_height,
        "south band": south_row_width * south_band,
        "south-east corner": pin_segment * (south_macro_h + south_band),
    }

    report = [
        f"cell area       {cell_area:12.0f} um2" + ("" if not args.cell_area
                                                     else f" (given; netlist has {netlist_cell_area:.0f})"),
        f"macro area      {macro_area:12.0f} um2",
        f"utilization     {utilization:12.4f}",
        f"die             {die_width:.2f} x {die_height:.2f} um",
        f"core            {core_width:.2f} x {core_height:.2f} um",
        f"spine           {spine_width:.2f} x {spine_height:.2f} um",
        f"east strip      {east_strip:.2f} um",
        f"schedule channel {sched_channel:.2f} um",
        f"south band      {south_band:.2f} um",
        f"south pins      {pin_segment:.2f} um",
        "",
        f"{'region':20} {'cells um2':>10} {'rows um2':>10} {'density':>8}",
    ]
    for region in REGIONS:
        density = unit_area[region] / rows[region] if rows[region] > 0 else float("inf")
        report.append(f"{region:20} {unit_area[region]:10.0f} {rows[region]:10.0f} {density:8.2f}")
    print("\n".join(report))
    if problems:
        sys.exit("floorplan: the macros do not fit: " + "; ".join(problems))

    lines = [
        f"# Generated by flow/floorplan.py from {Path(args.netlist).name}; do not edit",
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
        f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + core_width:.2f} {margin_y + core_height:.2f}",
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
