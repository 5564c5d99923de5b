#!/usr/bin/env python3
"""Holds revision G's placed or routed DEF to its outline, macro arrangement, rows, pins, capture registers,
issue window density, scan and the spare clusters that the flow placed by logic and fixed."""

import argparse
import math
import re
import sys

import numpy as np

import check_floorplan_reve as reve
from check_floorplan import (Netlist, check_keepouts, check_layers, check_pin_sides, check_scan, cluster_centres,
                             keepout_boxes, load_design, read_def, region_density, spare_clusters, split_components)
from check_floorplan_reve import check_capture, check_pins_order, pin_edges, read_planned_spares, to_die
from floorplan import ROW_HEIGHT, SITE_WIDTH
from outline_revg import ASPECT, DIE_AREA_GOAL, UTILIZATION
from spare_points import share_out
from spare_points_revg import CLUSTERS, REGIONS, region_boxes, region_of

# Revision E's spare checks count clusters by region, so they are given revision G's regions
reve.REGIONS, reve.region_boxes, reve.region_of = REGIONS, region_boxes, region_of

ORIENT = {"R0": "N", "MX": "FS"}
PLACE_TOLERANCE = 0.005
WEST_PORTS = ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready", "s_axis_tdata*"]
EAST_PORTS = ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready", "m_axis_tdata*"]
SOUTH_PORTS = ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*", "pclk", "presetn", "apb_psel", "apb_penable",
               "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]


def check_outline(report, settings, die, rows, macro_area):
    """Die and core as floorplan.mk gives them, within the die goal, and the starting utilization."""
    width, height = die[2] - die[0], die[3] - die[1]
    off = width - ASPECT * height
    report.check(abs(off) <= SITE_WIDTH / 2 + 0.005,
                 f"die {width:.2f} x {height:.2f} um, {width / height:.5f}:1, width {off:+.2f} um from {ASPECT} x "
                 f"height (at most half a site, {SITE_WIDTH / 2:.2f} um)")
    report.check(width * height <= DIE_AREA_GOAL, f"die area {width * height:,.0f} um2 (at most {DIE_AREA_GOAL:,.0f})")
    expected_die = [float(v) for v in settings["DIE_AREA"].split()]
    report.check(np.allclose(die, expected_die, atol=0.005), f"die as DIE_AREA {settings['DIE_AREA']} of floorplan.mk")

    core = [float(v) for v in settings["CORE_AREA"].split()]
    extent = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    report.check(np.allclose(extent, core, atol=0.005),
                 "rows span the core, CORE_AREA " + settings["CORE_AREA"] + " of floorplan.mk"
                 + ("" if np.allclose(extent, core, atol=0.005) else f" (rows {extent})"))
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    sites, lines = core_w / SITE_WIDTH, core_h / ROW_HEIGHT
    report.check(abs(sites - round(sites)) < 0.01 and abs(lines - round(lines)) < 0.01,
                 f"core {core_w:.2f} x {core_h:.2f} um, {round(lines)} rows of {round(sites)} sites")

    # outline_revg.py starts at 60% and adds rows until the arrangement fits, so the utilization can only be lower
    cell_area = float(settings["FLOORPLAN_CELL_AREA"])
    expected_macro_area = float(settings["FLOORPLAN_MACRO_AREA"])
    start = (cell_area + expected_macro_area) / (core_w * core_h)
    written = float(settings["FLOORPLAN_UTILIZATION"])
    report.check(abs(start - written) <= 0.00006 and start <= UTILIZATION + 1e-9,
                 f"starting utilization {start:.4f} (FLOORPLAN_UTILIZATION {written}, at most {UTILIZATION}): cells "
                 f"{cell_area:.0f} um2 of the synthesized netlist without spares, macros {expected_macro_area:.0f} um2")
    report.check(abs(macro_area - expected_macro_area) <= 1.0,
                 f"macro area {macro_area:.0f} um2 in the DEF, {expected_macro_area:.0f} um2 in floorplan.mk")
    return core


def planned_macros(settings, core, sizes):
    """Each macro's lower-left corner and orientation as flow/macros_revg.tcl places it."""
    def snap_up(value, origin, step):
        return origin + math.ceil((value - origin) / step - 1e-6) * step

    def snap_down(value, origin, step):
        return origin + math.floor((value - origin) / step + 1e-6) * step

    cx0, cy0, _, cy1 = core
    channel = float(settings["FLOORPLAN_CHANNEL"])
    side_gap = float(settings["FLOORPLAN_SIDE_GAP"])
    back_gap = float(settings["FLOORPLAN_BACK_GAP"])
    arrangement = settings["FLOORPLAN_ARRANGEMENT"]
    width = {unit: size[0] for unit, size in sizes.items()}
    height = {unit: size[1] for unit, size in sizes.items()}

    if arrangement == "A":
        under, south = ("u_sched0", "u_sched1"), ("u_rng", "u_dense")
    elif arrangement == "B":
        under, south = ("u_rng", "u_dense"), ("u_sched0", "u_sched1")
    else:
        sys.exit(f"no macro arrangement {arrangement}")
    under_x = snap_up(cx0 + width["u_peel"] + side_gap, cx0, SITE_WIDTH)

    # The gap between the bank columns lies over the gap in the row under the lower banks
    bank_east = snap_up(under_x + width[under[0]] + side_gap, cx0, SITE_WIDTH)
    bank_west = cx0 + math.floor((bank_east - side_gap - width["u_bank2"] - cx0) / SITE_WIDTH + 1e-6) * SITE_WIDTH
    north_y = snap_down(cy1 - height["u_bank0"], cy0, ROW_HEIGHT)
    south_y = snap_down(north_y - channel - height["u_bank2"], cy0, ROW_HEIGHT)
    plan = {"u_bank0": (bank_west, north_y, "R0"), "u_bank1": (bank_east, north_y, "R0"),
            "u_bank2": (bank_west, south_y, "MX"), "u_bank3": (bank_east, south_y, "MX"),
            "u_peel": (cx0, snap_down(south_y + height["u_bank2"] - height["u_peel"], cy0, ROW_HEIGHT), "R0")}
    x = under_x
    for unit in under:
        plan[unit] = (x, snap_down(south_y - back_gap - height[unit], cy0, ROW_HEIGHT), "R0")
        x = snap_up(x + width[unit] + side_gap, cx0, SITE_WIDTH)
    x = cx0
    for unit in south:
        plan[unit] = (x, cy0, "MX")
        x = snap_up(x + width[unit] + side_gap, cx0, SITE_WIDTH)
    return plan, under, south


def dout_facing(components, masters, name):
    """Whether a macro's DOUT pins lie on its lower or its upper edge in the DEF."""
    master, _, x, y, orient = components[name]
    size = masters[master]["size"]
    centres = [(b[1] + b[3]) / 2 for pin, boxes in masters[master]["pin_boxes"].items() if "DOUT" in pin
               for b in (to_die(box, (x, y), orient, size) for box in boxes)]
    if not centres:
        return None
    return "down" if np.mean(centres) - y < y + size[1] - np.mean(centres) else "up"


def check_arrangement(report, settings, components, masters, macros, core, rows):
    """Every macro at its arrangement's place and orientation, its pins facing as planned, no row in a halo."""
    instances = {re.split(r"[./]", name)[0]: name for name, c in components.items() if masters[c[0]]["block"]}
    expected = {"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_peel", "u_sched0", "u_sched1", "u_rng", "u_dense"}
    report.check(set(instances) == expected, f"macros {sorted(instances)}")
    if set(instances) != expected:
        sys.exit(1)
    sizes = {unit: masters[components[name][0]]["size"] for unit, name in instances.items()}
    plan, under, south = planned_macros(settings, core, sizes)
    facing = {"u_bank0": "down", "u_bank1": "down", "u_bank2": "up", "u_bank3": "up", "u_peel": "down",
              **{unit: "down" for unit in under}, **{unit: "up" for unit in south}}
    print(f"note  arrangement {settings['FLOORPLAN_ARRANGEMENT']}: {' and '.join(under)} under the lower banks, "
          f"{' and '.join(south)} on the south edge")
    for unit in sorted(plan):
        x, y, orient = plan[unit]
        _, status, dx, dy, dorient = components[instances[unit]]
        placed = abs(dx - x) <= PLACE_TOLERANCE and abs(dy - y) <= PLACE_TOLERANCE and dorient == ORIENT[orient]
        report.check(placed and status in ("FIXED", "FIRM"),
                     f"{unit} at ({dx:.2f}, {dy:.2f}) {dorient} {status}, planned ({x:.2f}, {y:.2f}) "
                     f"{ORIENT[orient]}")
        side = dout_facing(components, masters, instances[unit])
        report.check(side == facing[unit], f"{unit} DOUT pins face {side}, planned {facing[unit]}")

    halo = float(settings["FLOORPLAN_HALO"])
    halos = keepout_boxes(macros, halo)
    inside = [r for r in rows for x0, y0, x1, y1 in halos
              if r[0] < x1 - 0.001 and r[2] > x0 + 0.001 and r[1] < y1 - 0.001 and r[3] > y0 + 0.001]
    report.check(not inside, f"{len(rows)} row pieces, none in a macro or its {halo} um halo"
                 + (f" ({len(inside)}, first at {inside[0][:2]})" if inside else ""))
    return instances


def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def ports(names, patterns):
    ordered = []
    for pattern in patterns:
        matched = sorted((n for n in names if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), n)),
                         key=dictionary_key)
        if not matched:
            sys.exit(f"no port matches {pattern}")
        ordered += matched
    return ordered


def track_pitch(path, layer, axis):
    text = open(path).read()
    match = re.search(rf"^TRACKS {axis} (-?\d+) DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
    if not match:
        sys.exit(f"no {axis} tracks of {layer} in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return int(match.group(1)) / units, int(match.group(2)) / units


def check_pin_places(report, def_file, macros, settings):
    """Every signal pin at the place that flow/pins_revg.tcl gives it: spread evenly over its span of the edge in
    the port order, on the nearest routing track."""
    units, pins, _ = pin_edges(def_file)
    die_x1 = reve.read_die(def_file)[2] / units
    halo = float(settings["FLOORPLAN_HALO"])
    channel = (macros["u_bank2"][3] + halo, macros["u_bank0"][1] - halo)
    south_x0 = max([0.0] + [macros[u][2] + halo for u in ("u_rng", "u_dense", "u_sched0", "u_sched1")
                            if macros[u][1] < halo])
    edges = [("west", WEST_PORTS, channel, "Metal3", "Y"), ("east", EAST_PORTS, channel, "Metal3", "Y"),
             ("south", SOUTH_PORTS, (south_x0, die_x1 - halo), "Metal2", "X")]
    wrong = []
    for edge, patterns, (start, stop), layer, axis in edges:
        names = ports(pins, patterns)
        offset, pitch = track_pitch(def_file, layer, axis)
        step = (stop - start) / (len(names) + 1)
        for index, name in enumerate(names, 1):
            along = start + index * step
            tracks = (along - offset) / pitch
            # A point within 0.01 um of the middle between two tracks may go to either
            allowed = {round(offset + pitch * t, 3) for t in (math.floor(tracks), math.ceil(tracks))
                       if abs(offset + pitch * t - along) <= pitch / 2 + 0.01}
            port = pins[name]["ports"][0]
            if port[1] is None:
                wrong.append(f"{name} unplaced")
                continue
            shapes, (x, y), _ = port
            centre = [(x + (b[0] + b[2]) / 2) / units for _, b in shapes][0] if axis == "X" else \
                [(y + (b[1] + b[3]) / 2) / units for _, b in shapes][0]
            if round(centre, 3) not in allowed:
                wrong.append(f"{name} at {centre:.3f} um along the {edge} edge, planned {along:.3f} on a track at "
                             f"{' or '.join(f'{a:.3f}' for a in sorted(allowed))}")
        print(f"note  {edge} edge: {len(names)} pins from {start:.2f} to {stop:.2f} um, every {step:.3f} um")
    for text in wrong[:5]:
        print(f"        {text}")
    report.check(not wrong, f"signal pins at their planned places along the edges ({len(wrong)} off)")


def check_issue_window(report, settings, macros, cells, core, rows, blocked, floorplan_def):
    """Cell density in the box of flow/macros_revg.tcl's partial blockage, taken from the floorplan's DEF since
    the blockage binds at global placement only and is gone from later DEFs."""
    halo = float(settings["FLOORPLAN_HALO"])
    partial = [(density, box) for density, box in read_def(floorplan_def)[4] if density < 100.0]
    expected = 2 if "SOUTH_EAST_DENSITY" in settings else 1
    report.check(len(partial) == expected, f"{expected} partial blockages, the issue window's and the south-east "
                                           f"corner's, in {floorplan_def} ({len(partial)})")
    windows = [box for density, box in partial if density == float(settings["ISSUE_WINDOW_DENSITY"])]
    report.check(len(windows) == 1, f"one partial blockage at the issue window's density ({len(windows)})")
    if len(windows) != 1:
        return
    window = tuple(windows[0])
    used, area, room = region_density(cells, window, rows, blocked)
    limit = float(settings["ISSUE_WINDOW_DENSITY"]) / 100.0
    report.check(used <= limit, f"cell density in the issue window {used:.3f} (at most {limit:.2f}): {area:,.0f} um2 "
                                f"of cells on {room:,.0f} um2 of rows, box {', '.join(f'{v:.1f}' for v in window)}")
    boxes = region_boxes({unit: box[:4] for unit, box in macros.items()}, core, halo)
    for name in REGIONS:
        used, area, room = region_density(cells, boxes[name], rows, blocked)
        print(f"note  cell density in the {name} {used:.3f}: {area:,.0f} um2 of cells on {room:,.0f} um2 of rows")


def read_places(path):
    """Planned counts by region and the lower-left corners of each cluster's two lines."""
    counts, places = {}, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# region (.+?)\s+cells.* clusters (\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
            elif line.startswith("place "):
                words = line.split()
                places.append((int(words[1]), tuple(float(v) for v in words[2:6])))
    if set(counts) != set(REGIONS) or not places or [p[0] for p in places] != list(range(len(places))):
        sys.exit(f"{path}: no region counts or no numbered places")
    return counts, [p[1] for p in places]


def check_fixed_spares(report, components, masters, macros, cells, core, rows, spare_points, halo):
    """The clusters where the flow made them: fixed, on their planned lines and sites, clear of each other and
    of every other cell, and in each region as many as were planned there."""
    counts, places = read_places(spare_points)
    areas, points = read_planned_spares(spare_points)
    expected, exact = share_out(len(places), areas)
    report.check(len(places) == CLUSTERS, f"{len(places)} clusters planned, revision E's and F's {CLUSTERS}")
    report.check(counts == expected, "planned clusters by region, the share of each region's cell area at global "
                 "placement: " + ", ".join(f"{r} {counts[r]} ({exact[r]:.2f})" for r in REGIONS))

    clusters = spare_clusters(components, masters)
    if not clusters:
        report.check(False, "no spare cluster to hold to its place")
        return
    loose = sorted(m[5] for members in clusters.values() for m in members if components[m[5]][1] != "FIXED")
    report.check(not loose, f"every spare cell fixed ({len(loose)} are not"
                 + (f", first {loose[0]})" if loose else ")"))

    # Each line starts at its planned site and the cells abut
    moved = []
    for index, (low_x, low_y, high_x, high_y) in enumerate(places):
        members = clusters.get(index, [])
        for left, y in ((low_x, low_y), (high_x, high_y)):
            line = sorted((m for m in members if abs(m[2] - y) <= PLACE_TOLERANCE), key=lambda m: m[1])
            abutting = all(abs(a[3] - b[1]) <= PLACE_TOLERANCE for a, b in zip(line, line[1:]))
            if not line or abs(line[0][1] - left) > PLACE_TOLERANCE or not abutting:
                moved.append(f"spare_{index} line at ({left:.2f}, {y:.2f})")
        if len(members) and not all(any(abs(m[2] - y) <= PLACE_TOLERANCE for y in (low_y, high_y)) for m in members):
            moved.append(f"spare_{index} off its two rows")
    report.check(len(clusters) == len(places) and not moved,
                 f"{len(clusters)} clusters for {len(places)} places, every line at its planned site within "
                 f"{PLACE_TOLERANCE} um" + (f", {len(moved)} moved, first {moved[0]}" if moved else ""))

    # Sites and rows
    off_site = []
    for members in clusters.values():
        for _, x0, y0, x1, _, name in members:
            row = next((r for r in rows if abs(r[1] - y0) <= PLACE_TOLERANCE
                        and r[0] - 0.001 <= x0 and x1 <= r[2] + 0.001), None)
            if row is None or abs((x0 - row[0]) / SITE_WIDTH - round((x0 - row[0]) / SITE_WIDTH)) > 0.01:
                off_site.append(name)
    report.check(not off_site, "every spare cell on a row piece and its site grid"
                 + (f" ({len(off_site)} not, first {off_site[0]})" if off_site else ""))

    # Overlaps with any other standard cell, spares included
    by_row = {}
    for x0, y0, x1, y1, name in cells:
        by_row.setdefault(round(y0, 3), []).append((x0, x1, name))
    overlaps = []
    for line in by_row.values():
        line.sort()
        for (a0, a1, a), (b0, b1, b) in zip(line, line[1:]):
            if b0 < a1 - 0.001 and (a.startswith("spare_") or b.startswith("spare_")):
                overlaps.append(f"{a} and {b}")
    report.check(not overlaps, "no spare cell overlaps another cell"
                 + (f" ({len(overlaps)}, first {overlaps[0]})" if overlaps else ""))

    # Each region keeps the clusters it was given
    boxes = region_boxes({unit: box[:4] for unit, box in macros.items()}, core, halo)
    centres = cluster_centres(clusters)
    labels = dict(zip(centres, region_of(np.array(list(centres.values())), boxes))) if centres else {}
    for region in REGIONS:
        found = sum(1 for label in labels.values() if label == region)
        report.check(found == counts[region], f"{region}: {found} clusters on this DEF, {counts[region]} planned")
    wrong_region = [f"spare_{i}" for i, point in enumerate(points) if i in labels and labels[i] != point[0]]
    report.check(not wrong_region, "every cluster in its planned point's region"
                 + (f" ({len(wrong_region)} not, first {wrong_region[0]})" if wrong_region else ""))

    # A cluster lies on the nearest two rows and sites clear of the keep-outs and the clusters before it, so it is
    # within half a row and a few sites of its point unless a keep-out or another cluster stood there. The search
    # of flow/spare_points_revg.py reaches 12 rows and 100 sites; a cluster's width and two rows bound a move past
    # one neighbour.
    widths = [max(m[3] for m in members) - min(m[1] for m in members) for members in clusters.values()]
    reach = max(widths) + 2 * ROW_HEIGHT
    drift = sorted((abs(points[i][1] - x) + abs(points[i][2] - y), i) for i, (x, y) in centres.items()
                   if i < len(points))
    far = [f"spare_{i} {d:.1f} um" for d, i in drift if d > reach]
    report.check(drift and not far, f"clusters from their planned points: median {drift[len(drift) // 2][0]:.1f} um, "
                                    f"largest {drift[-1][0]:.1f} um (spare_{drift[-1][1]}), at most {reach:.1f} um"
                 + (f", {len(far)} farther, first {far[0]}" if far else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, config_revg.mk")
    parser.add_argument("--sizes", required=True, help="the make include written by outline_revg.py")
    parser.add_argument("--lef", nargs="*", help="LEFs of cells and macros; default the platform's and the kit's SRAMs")
    parser.add_argument("--pins-from", required=True, help="revision A's DEF, whose edges, layers and order hold")
    parser.add_argument("--spare-points", required=True, help="spare_points.txt of the flow's placement by logic")
    parser.add_argument("--floorplan-def", required=True, help="2_floorplan.def of the run, with the issue window")
    args = parser.parse_args()

    report, settings, masters, design = load_design(args.def_file, args.config, args.sizes, args.lef)
    die, components, pins, nets, blockages, special_layers, rows = design
    macros, cells, cell_area, macro_area = split_components(components, masters)

    # Outline and macros
    core = check_outline(report, settings, die, rows, macro_area)
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"note  placed utilization {(cell_area + macro_area) / core_area:.3f} (cells {cell_area:.0f} um2 with "
          f"spares, macros {macro_area:.0f} um2)")
    check_arrangement(report, settings, components, masters, macros, core, rows)
    halo = float(settings["FLOORPLAN_HALO"])
    check_keepouts(report, cells, macros, halo)
    hard = [box for density, box in blockages if density >= 100.0]
    blocked = keepout_boxes(macros, halo) + hard

    netlist = Netlist(nets, components, masters)
    check_capture(report, settings, components, masters, macros, rows, blocked, netlist)

    # Pins
    check_pin_sides(report, pins, die)
    check_pins_order(report, args.def_file, args.pins_from)
    check_pin_places(report, args.def_file, macros, settings)

    check_issue_window(report, settings, macros, cells, core, rows, blocked, args.floorplan_def)
    check_layers(report, settings, special_layers)
    chained = check_scan(report, netlist, settings, components)

    # Spares: revision E's checks of contents, ties, flops, share and reach, then the fixed places
    reve.check_spares(report, settings, components, masters, macros, cells, core, netlist, chained,
                      planned=read_planned_spares(args.spare_points))
    check_fixed_spares(report, components, masters, macros, cells, core, rows, args.spare_points, halo)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
