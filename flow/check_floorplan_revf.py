#!/usr/bin/env python3
"""Holds revision F's placed or routed DEF to revision E's die, rows, macro places and pins, reports its starting
utilization in that outline, and applies revision E's checks of capture rows and registers, channel densities,
scan and spares placed by logic."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import (Netlist, check_keepouts, check_layers, check_macros, check_pin_sides, check_scan,
                             keepout_boxes, load_design, read_pin_shapes, split_components)
from check_floorplan_reve import (check_capture, check_densities, check_pins_order, check_spares,
                                  read_planned_spares)
from outline import MIN_EAST_STRIP


def supply_shapes(path):
    """Every wire and via of the DEF's special nets, as sorted statements without their order in the file."""
    text = Path(path).read_text()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        sys.exit(f"no SPECIALNETS section in {path}")
    shapes = []
    for statement in match.group(1).split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|SHIELD)|\n\s+NEW", statement):
            part = " ".join(part.split())
            if net and part and not part.startswith("-"):
                shapes.append(f"{net.group(1)} {part}")
    return sorted(shapes)


def check_slot(report, settings, design, reference, macros, reference_macros, def_file, reference_file, cell_area):
    """Die, rows, macros and pins exactly as revision E's, and the starting utilization that revision F's netlist
    gives in that outline."""
    die, _, _, _, _, _, rows = design
    reference_die, _, _, _, _, _, reference_rows = reference
    report.check(die == reference_die, f"die {die} as revision E's {reference_die}")
    report.check(sorted(rows) == sorted(reference_rows), f"{len(rows)} rows as revision E's {len(reference_rows)}")
    moved = [unit for unit in sorted(reference_macros) if macros.get(unit) != reference_macros[unit]]
    report.check(not moved and set(macros) == set(reference_macros),
                 f"{len(macros)} macros at revision E's places and orientations" + (f", moved {moved}" if moved else ""))
    units, pins = read_pin_shapes(def_file)
    reference_units, reference_pins = read_pin_shapes(reference_file)
    differing = sorted(name for name in set(pins) | set(reference_pins) if pins.get(name) != reference_pins.get(name))
    report.check(units == reference_units and not differing,
                 f"{len(pins)} pins with revision E's direction, use, shapes, places and orientations"
                 + (f", {len(differing)} differ, first {differing[:3]}" if differing else ""))
    shapes = supply_shapes(def_file)
    reference_shapes = supply_shapes(reference_file)
    report.check(shapes == reference_shapes and bool(shapes),
                 f"supply grid: {len(shapes)} wires and vias, revision E's {len(reference_shapes)}"
                 + ("" if shapes == reference_shapes else
                    f", {len(set(shapes) ^ set(reference_shapes))} differ"))
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    written = float(settings["FLOORPLAN_UTILIZATION"])
    macro_area = float(settings["FLOORPLAN_MACRO_AREA"])
    start = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check(abs(start - written) <= 0.00006,
                 f"starting utilization {start:.4f} in revision E's outline (FLOORPLAN_UTILIZATION {written}): "
                 f"cells {cell_area:.0f} um2 of the synthesized netlist without spares, macros {macro_area:.0f} um2")
    return core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="revision E's final DEF")
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, config_revf.mk")
    parser.add_argument("--sizes", required=True, help="the make include written by outline_revf.py")
    parser.add_argument("--lef", nargs="*", help="LEFs of cells and macros; default the platform's and the kit's SRAMs")
    parser.add_argument("--pins-from", required=True, help="revision A's DEF, whose edges, layers and order hold")
    parser.add_argument("--spare-points", required=True, help="spare_points.txt of the flow's placement by logic")
    args = parser.parse_args()

    report, settings, masters, design = load_design(args.def_file, args.config, args.sizes, args.lef)
    die, components, pins, nets, blockages, special_layers, rows = design
    macros, cells, _, macro_area = split_components(components, masters)
    _, _, _, reference = load_design(args.reference, args.config, args.sizes, args.lef)
    reference_macros, _, _, _ = split_components(reference[1], masters)

    core = check_slot(report, settings, design, reference, macros, reference_macros, args.def_file, args.reference,
                      float(settings["FLOORPLAN_CELL_AREA"]))
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    check_macros(report, macros, settings, core, east_strip_min=MIN_EAST_STRIP)
    halo = float(settings["FLOORPLAN_HALO"])
    check_keepouts(report, cells, macros, halo)
    hard = [box for density, box in blockages if density >= 100.0]
    blocked = keepout_boxes(macros, halo) + hard

    netlist = Netlist(nets, components, masters)
    check_capture(report, settings, components, masters, macros, rows, blocked, netlist)
    check_pin_sides(report, pins, die)
    check_pins_order(report, args.def_file, args.pins_from)
    check_densities(report, settings, macros, cells, rows, blocked, core)
    check_layers(report, settings, special_layers)
    chained = check_scan(report, netlist, settings, components)
    # The spares are placed by the cell area of each region at global placement (flow/spare_points.py). Repair,
    # legalization and the clock trees move about one cluster's share of area into the spine after that, so the
    # clusters are held to the points and region areas that the placement wrote.
    check_spares(report, settings, components, masters, macros, cells, core, netlist, chained,
                 planned=read_planned_spares(args.spare_points))

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
