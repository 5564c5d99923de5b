#!/usr/bin/env python3
"""Holds revision E's placed or routed DEF to its compact outline, capture rows, pins, channel densities, scan and
spares placed by logic."""

import argparse
import fnmatch
import re
import sys

import numpy as np

from check_floorplan import (PHYSICAL_ONLY, SPARE_CELLS, Netlist, check_cluster_contents, check_keepouts,
                             check_layers, check_macros, check_pin_sides, check_scan, check_spares_outside,
                             cluster_centres, issue_window, keepout_boxes, load_design, read_pin_shapes,
                             region_density, row_area, spare_clusters, split_components)
from floorplan import ROW_HEIGHT, SITE_WIDTH
from outline import ASPECT, DIE_AREA_LIMIT, MIN_EAST_STRIP, UTILIZATION, UTILIZATION_TOLERANCE
from spare_points import REGIONS, region_boxes, region_of, share_out

CAPTURE_DISTANCE = 48.0
SPARE_SHARE = (0.015, 0.025)
REGISTER_REACH = 150.0


def check_outline(report, settings, die, rows, macro_area):
    """Die and core as outline.py derives them, and the starting utilization of the netlist without spares."""
    width, height = die[2] - die[0], die[3] - die[1]

    # The height is a whole number of rows and the width is rounded to the site grid, so the width can be at
    # most half a site off 1.5 times the height
    off = width - ASPECT * height
    report.check(abs(off) <= SITE_WIDTH / 2 + 0.005,
                 f"die {width:.2f} x {height:.2f} um, {width / height:.5f}:1, width {off:+.2f} um from {ASPECT} x "
                 f"height (at most half a site, {SITE_WIDTH / 2:.2f} um)")
    report.check(width * height <= DIE_AREA_LIMIT, f"die area {width * height:,.0f} um2 (at most {DIE_AREA_LIMIT:,.0f})")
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

    cell_area = float(settings["FLOORPLAN_CELL_AREA"])
    expected_macro_area = float(settings["FLOORPLAN_MACRO_AREA"])
    start = (cell_area + expected_macro_area) / (core_w * core_h)
    written = float(settings["FLOORPLAN_UTILIZATION"])
    report.check(abs(start - written) <= 0.00006 and abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {start:.4f} (FLOORPLAN_UTILIZATION {written}) against {UTILIZATION} within "
                 f"{UTILIZATION_TOLERANCE}: cells {cell_area:.0f} um2 of the synthesized netlist without spares, "
                 f"macros {expected_macro_area:.0f} um2")
    report.check(abs(macro_area - expected_macro_area) <= 1.0,
                 f"macro area {macro_area:.0f} um2 in the DEF, {expected_macro_area:.0f} um2 in floorplan.mk")
    return core


def to_die(box, place, orient, size):
    """A box of a macro's LEF into die coordinates."""
    x0, y0, x1, y1 = box
    x, y = place
    width, height = size
    if orient == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orient == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    sys.exit(f"macro orientation {orient} is not read by this check")


def flops_on_net(netlist, net, depth=0):
    """Flops whose D a net reaches, directly or through up to four buffers or delay gates, as
    flow/capture_registers.tcl traces them."""
    flops = []
    for comp, pin in netlist.loads.get(net, []):
        master = netlist.components[comp][0]
        pins = netlist.pins_of(comp)
        if netlist.masters[master]["block"] or pins.get(pin) != "INPUT":
            continue
        if pin == "D" and "CLK" in pins:
            flops.append(comp)
        elif depth < 4 and re.match(r"sg13g2_(buf|dlygate)", master):
            for output, direction in pins.items():
                if direction == "OUTPUT" and (comp, output) in netlist.net_of:
                    flops += flops_on_net(netlist, netlist.net_of[(comp, output)], depth + 1)
    return flops


def check_capture(report, settings, components, masters, macros, rows, blocked, netlist):
    """Rows beyond each SRAM's halo on its pin side, and every DOUT capture register near its pin.

    The distance is Manhattan, as flow/capture_place.tcl reports it: along the pin edge from the pin's centre to
    the register's centre, across it from the macro's pin edge to the register's nearer edge."""
    halo = float(settings["FLOORPLAN_HALO"])
    depth = int(settings["CAPTURE_ROWS"])
    instances = {re.split(r"[./]", name)[0]: name for name, c in components.items() if masters[c[0]]["block"]}
    for unit in sorted(macros):
        name = instances[unit]
        master, _, x, y, orient = components[name]
        x0, y0, x1, y1 = macros[unit][:4]
        pins = []
        for pin in masters[master]["pins"]:
            if "DOUT" in pin and (name, pin) in netlist.net_of and masters[master]["pin_boxes"].get(pin):
                boxes = [to_die(b, (x, y), orient, masters[master]["size"]) for b in masters[master]["pin_boxes"][pin]]
                centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
                pins.append((pin, centre))
        if not pins:
            report.check(False, f"{unit}: no connected DOUT pin found")
            continue
        facing_down = pins[0][1][1] - y0 < y1 - pins[0][1][1]
        edge = y0 if facing_down else y1
        span = (min(p[1][0] for p in pins), max(p[1][0] for p in pins))

        # Capture rows: the CAPTURE_ROWS rows next to the halo, each free over the pins' span
        if facing_down:
            levels = sorted({r[1] for r in rows if r[3] <= y0 - halo + 0.005}, reverse=True)[:depth]
            first_gap = y0 - (levels[0] + ROW_HEIGHT) if levels else float("inf")
        else:
            levels = sorted({r[1] for r in rows if r[1] >= y1 + halo - 0.005})[:depth]
            first_gap = levels[0] - y1 if levels else float("inf")
        steps_ok = all(abs(abs(b - a) - ROW_HEIGHT) < 0.005 for a, b in zip(levels, levels[1:]))
        covered = [abs(row_area(rows, (span[0], level, span[1], level + ROW_HEIGHT), blocked)
                       - (span[1] - span[0]) * ROW_HEIGHT) < 0.01 for level in levels]
        report.check(len(levels) == depth and steps_ok and all(covered) and first_gap < halo + ROW_HEIGHT,
                     f"{unit}: pins face {'down' if facing_down else 'up'}, {sum(covered)} of {depth} rows beyond "
                     f"the halo from {first_gap:.2f} um off the macro cover the DOUT pins' span, x {span[0]:.1f} to "
                     f"{span[1]:.1f} um")

        # Capture registers
        distances = []
        for pin, (pin_x, pin_y) in pins:
            for flop in flops_on_net(netlist, netlist.net_of[(name, pin)]):
                flop_master, status, fx, fy, _ = components[flop]
                width, height = masters[flop_master]["size"]
                along = abs(fx + width / 2 - pin_x)
                across = max(0.0, fy - edge, edge - (fy + height))
                centres = along + abs(fy + height / 2 - pin_y)
                distances.append((along + across, centres, flop, pin, status))
        if not distances:
            report.check(False, f"{unit}: no capture register behind its DOUT pins")
            continue
        distances.sort(reverse=True)
        far = [d for d in distances if d[0] > CAPTURE_DISTANCE]
        report.check(not far, f"{unit}: {len(distances)} capture registers, the farthest {distances[0][0]:.2f} um "
                              f"from its DOUT pin (at most {CAPTURE_DISTANCE}; "
                              f"{max(d[1] for d in distances):.2f} um centre to centre)"
                     + (f", {len(far)} farther" if far else ""))
        for distance, _, flop, pin, status in far[:3]:
            print(f"        {flop} {distance:.1f} um from {pin}, {status}")


def read_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(v) for v in match.groups()]
    sys.exit(f"no DIEAREA in {path}")


def pin_edges(path):
    """Signal pins of a DEF by the die edge that each one's shapes touch, in order along the edge."""
    units, pins = read_pin_shapes(path)
    die = read_die(path)
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0][1] is None or pin["ports"][0][2] != "N":
            edges.setdefault("unplaced or unread", []).append((0, name))
            continue
        shapes, (x, y), _ = pin["ports"][0]
        box = (min(x + b[0] for _, b in shapes), min(y + b[1] for _, b in shapes),
               max(x + b[2] for _, b in shapes), max(y + b[3] for _, b in shapes))
        touched = [edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                          ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]
        edge = touched[0] if len(touched) == 1 else "no single edge"
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    order = {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}
    return units, pins, order


def check_pins_order(report, def_file, pins_from):
    """Every port on revision A's edge and layer, with its shape, and in its order along the edge; the
    coordinates follow this outline."""
    units, own, own_order = pin_edges(def_file)
    reference_units, reference, reference_order = pin_edges(pins_from)
    report.check(units == reference_units, f"DEF units {units} per um, reference {reference_units}")
    missing = sorted(set(reference) - set(own))
    extra = sorted(set(own) - set(reference))
    report.check(not missing and not extra, f"{len(own)} pins, {len(reference)} in {pins_from}"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    edge_of = {name: edge for edge, names in own_order.items() for name in names}
    reference_edge_of = {name: edge for edge, names in reference_order.items() for name in names}
    moved = [f"{name} {edge_of.get(name)}, reference {edge}" for name, edge in sorted(reference_edge_of.items())
             if edge_of.get(name) != edge or edge not in ("west", "east", "south", "north")]
    for text in moved[:5]:
        print(f"        {text}")
    report.check(reference_edge_of and not moved, f"{len(reference_edge_of) - len(moved)} of {len(reference_edge_of)} "
                 "signal pins on revision A's edge: " + ", ".join(f"{edge} {len(names)}"
                                                                   for edge, names in sorted(reference_order.items())))

    differing = []
    for name in sorted(set(own) & set(reference)):
        mine, theirs = own[name], reference[name]
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            differing.append(f"{name} is {mine['direction']} {mine['use']}, reference {theirs['direction']} "
                             f"{theirs['use']}")
        elif mine["use"] in ("POWER", "GROUND"):
            layers = {layer for port in mine["ports"] for layer, _ in port[0]}
            reference_layers = {layer for port in theirs["ports"] for layer, _ in port[0]}
            if layers != reference_layers:
                differing.append(f"{name} on {sorted(layers)}, reference {sorted(reference_layers)}")
        elif [(p[0], p[2]) for p in mine["ports"]] != [(p[0], p[2]) for p in theirs["ports"]]:
            differing.append(f"{name} {mine['ports'][0][0]} {mine['ports'][0][2]}, reference "
                             f"{theirs['ports'][0][0]} {theirs['ports'][0][2]}")
    for text in differing[:5]:
        print(f"        {text}")
    report.check(not differing, f"every pin with revision A's direction, use and layer, signal pins also with its "
                                f"shape and orientation ({len(differing)} differ)")

    for edge, names in sorted(reference_order.items()):
        mine = own_order.get(edge, [])
        first = next((k for k, (a, b) in enumerate(zip(mine, names)) if a != b), None)
        report.check(mine == names, f"{edge} edge: {len(mine)} pins in revision A's order"
                     + (f", first out of order at {first}: {mine[first]} where the reference has {names[first]}"
                        if first is not None else ""))


def check_densities(report, settings, macros, cells, rows, blocked, core):
    """Placed standard-cell area over row area in the channel's limited parts and the other regions."""
    halo = float(settings["FLOORPLAN_HALO"])
    mouth = float(settings["CHANNEL_MOUTH_LENGTH"])
    bank, bank_south = macros["u_bank1"], macros["u_bank3"]
    schedule, schedule_south = macros["u_sched0"], macros["u_sched1"]

    # The boxes of flow/macros.tcl's partial blockages, which bind at global placement only: repair and
    # legalization add cells after it, so the final DEF is held to the limits here
    limited = [
        ("issue window", issue_window(macros, halo), "ISSUE_WINDOW_DENSITY"),
        ("bank channel", (core[0], bank_south[3] + halo, bank[2] - halo, bank[1] - halo), "BANK_CHANNEL_DENSITY"),
        ("west channel mouth", (bank[2] - halo, bank_south[3] + halo, schedule[0] + halo, bank[1] - halo),
         "CHANNEL_MOUTH_DENSITY"),
        ("east channel mouth", (schedule[2] + halo, schedule_south[3] + halo, schedule[2] + halo + mouth,
                                schedule[1] - halo), "CHANNEL_MOUTH_DENSITY"),
    ]
    for name, box, setting in limited:
        used, area, room = region_density(cells, box, rows, blocked)
        limit = float(settings[setting]) / 100.0
        report.check(used <= limit, f"cell density in the {name} {used:.3f} (at most {limit:.2f}, {setting}): "
                                    f"{area:,.0f} um2 of cells on {room:,.0f} um2 of rows")
    regions = region_boxes({unit: box[:4] for unit, box in macros.items()}, core, halo)
    for name in ("east strip", "south band", "south-east corner"):
        used, area, room = region_density(cells, regions[name][0], rows, blocked)
        print(f"note  cell density in the {name} {used:.3f}: {area:,.0f} um2 of cells on {room:,.0f} um2 of rows")


def read_planned_spares(path):
    """Region areas and cluster points of the flow's placement by logic (spare_points.txt)."""
    areas, points = {}, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# region (.+?)\s+cells\s+\d+ area\s+(\d+) um2", line)
            if match:
                areas[match.group(1)] = float(match.group(2))
            elif line.startswith("point "):
                words = line.split()
                points.append((words[1].replace("_", " "), float(words[-2]), float(words[-1])))
    if set(areas) != set(REGIONS) or not points:
        sys.exit(f"{path}: no region areas or no points")
    return areas, points


def check_planned_spares(report, clusters, planned):
    """The points' regions against the shares of the region areas at global placement, and every cluster at its
    point."""
    areas, points = planned
    counts, exact = share_out(len(points), areas)
    for region in REGIONS:
        placed = sum(1 for point in points if point[0] == region)
        report.check(abs(placed - counts[region]) <= 1,
                     f"{region}: {placed} clusters planned, its share {counts[region]} ({exact[region]:.2f}) by "
                     f"{areas[region]:,.0f} um2 of cells at global placement")
    # Cluster i is made at point i (flow/spares_logic.tcl), on the row pieces nearest it
    centres = cluster_centres(clusters)
    report.check(len(centres) == len(points), f"{len(centres)} clusters for {len(points)} planned points")
    drift = sorted((abs(points[index][1] - x) + abs(points[index][2] - y), index)
                   for index, (x, y) in centres.items() if index < len(points))
    if drift:
        print(f"note  clusters from their planned points: median {drift[len(drift) // 2][0]:.1f} um, largest "
              f"{drift[-1][0]:.1f} um (cluster {drift[-1][1]}), where a point falls between row pieces")


def check_spares(report, settings, components, masters, macros, cells, core, netlist, chained, planned=None):
    """Revision D's cluster contents placed by logic: ties and flops, the share of cells, the clusters of each
    region against its cell area, and the reach from every register to its nearest cluster. With planned (the
    region areas and points that the flow's placement by logic wrote), the clusters are held to those points and
    the points' regions to the shares of those areas, in place of the placed cell area."""
    halo = float(settings["FLOORPLAN_HALO"])
    clusters = spare_clusters(components, masters)
    report.check(bool(clusters), f"{len(clusters)} spare clusters")
    if not clusters:
        return
    check_cluster_contents(report, clusters)
    check_spares_outside(report, clusters, keepout_boxes(macros, halo))

    # Ties of each cluster
    wrong = []
    for index, members in sorted(clusters.items()):
        low, high = f"spare_{index}_low", f"spare_{index}_high"
        wanted = {low: set(), high: set()}
        for master, *_, name in members:
            _, lows, highs = SPARE_CELLS[master]
            for net, pins in ((low, lows), (high, highs)):
                for pin in pins.split():
                    wanted[net].add((name, pin))
                    if netlist.net_of.get((name, pin)) != net:
                        wrong.append(f"{name}/{pin} on {netlist.net_of.get((name, pin))}, not {net}")
        for net, connections in wanted.items():
            found = {(c, p) for c, p in netlist.loads.get(net, [])} | (
                {netlist.drivers[net]} if net in netlist.drivers else set())
            if found != connections:
                wrong.append(f"{net} holds {len(found)} pins, {len(connections)} expected")
    for text in wrong[:5]:
        print(f"        {text}")
    report.check(not wrong, f"every cluster's inputs on its own tie-low and tie-high nets as in its table "
                            f"({2 * len(clusters)} tie nets, {len(wrong)} wrong)")
    print("note  dont_touch on the spare gates and tie nets is not written to a DEF, so it is not checked here")

    # Spare flops
    reset_pattern = settings["RESET_TREE_DRIVER"]
    reset_nets = set()
    for name in components:
        if fnmatch.fnmatchcase(name, reset_pattern) and netlist.output_net(name):
            reset_nets.update(net for net, inverted in netlist.fanout_tree(netlist.output_net(name)) if not inverted)
    flops = [name for members in clusters.values() for master, *_, name in members if master == "sg13g2_sdfrbp_1"]
    bad = [f for f in flops if netlist.clock_port(netlist.net_of.get((f, "CLK"))) != "clk"
           or netlist.net_of.get((f, "RESET_B")) not in reset_nets
           or netlist.drivers.get(netlist.net_of.get((f, "D")), ("", ""))[1] != "L_LO"]
    report.check(flops and reset_nets and not bad,
                 f"{len(flops) - len(bad)} of {len(flops)} spare flops clocked from clk, RESET_B on the core reset "
                 f"tree of {reset_pattern} and D tied low" + (f", first wrong {bad[0]}" if bad else ""))
    unchained = [f for f in flops if f not in chained]
    report.check(flops and not unchained, f"{len(flops) - len(unchained)} of {len(flops)} spare flops in the scan "
                                          f"chains" + (f", first missing {unchained[0]}" if unchained else ""))

    # Share of the standard cells
    standard = [name for name, c in components.items()
                if not masters[c[0]]["block"] and not c[0].startswith(PHYSICAL_ONLY)]
    spare_cells = sum(len(members) for members in clusters.values())
    share = spare_cells / max(len(standard), 1)
    report.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{spare_cells} spare cells, {100 * share:.2f}% of {len(standard)} standard cells without fill, "
                 f"decap and antenna cells (between {100 * SPARE_SHARE[0]:.1f}% and {100 * SPARE_SHARE[1]:.1f}%)")

    # Clusters of each region against its share of the placed cell area
    boxes = region_boxes({unit: box[:4] for unit, box in macros.items()}, core, halo)
    if planned is not None:
        check_planned_spares(report, clusters, planned)
        planned = True
    logic = [c for c in cells if not re.match(r"spare_\d+_", c[4]) and not components[c[4]][0].startswith(PHYSICAL_ONLY)]
    points = np.array([((c[0] + c[2]) / 2, (c[1] + c[3]) / 2) for c in logic])
    weights = np.array([(c[2] - c[0]) * (c[3] - c[1]) for c in logic])
    labels = region_of(points, boxes)
    areas = {region: float(weights[labels == region].sum()) for region in REGIONS}
    counts, exact = share_out(len(clusters), areas)
    centres = cluster_centres(clusters)
    cluster_labels = region_of(np.array(list(centres.values())), boxes)
    for region in REGIONS:
        placed = int((cluster_labels == region).sum())
        text = (f"{region}: {placed} clusters, its share {counts[region]} ({exact[region]:.2f}) by "
                f"{areas[region]:,.0f} um2 of placed cells")
        if planned is None:
            report.check(abs(placed - counts[region]) <= 1, text)
        else:
            print(f"note  {text}")

    # Reach from the registers
    registers = [name for name, c in components.items() if not name.startswith("spare_")
                 and not masters[c[0]]["block"] and {"CLK", "Q"} <= set(masters[c[0]]["pins"])]
    centre_of = np.array(list(centres.values()))
    where = np.array([(components[n][2] + masters[components[n][0]]["size"][0] / 2,
                       components[n][3] + masters[components[n][0]]["size"][1] / 2) for n in registers])
    reach = np.sqrt(((where[:, None, :] - centre_of[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    percentile = float(np.percentile(reach, 95))
    report.check(percentile <= REGISTER_REACH,
                 f"{len(registers)} registers to the nearest cluster centre, straight line: 95th percentile "
                 f"{percentile:.0f} um (at most {REGISTER_REACH:.0f}), largest {reach.max():.0f} um "
                 f"({registers[int(reach.argmax())]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, config_reve.mk")
    parser.add_argument("--sizes", required=True, help="the make include written by outline.py")
    parser.add_argument("--lef", nargs="*", help="LEFs of cells and macros; default the platform's and the kit's SRAMs")
    parser.add_argument("--pins-from", required=True, help="revision A's DEF, whose edges, layers and order hold")
    args = parser.parse_args()

    report, settings, masters, design = load_design(args.def_file, args.config, args.sizes, args.lef)
    die, components, pins, nets, blockages, special_layers, rows = design
    macros, cells, cell_area, macro_area = split_components(components, masters)

    # Outline
    core = check_outline(report, settings, die, rows, macro_area)
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"note  placed utilization {(cell_area + macro_area) / core_area:.3f} (cells {cell_area:.0f} um2 with "
          f"spares, macros {macro_area:.0f} um2)")

    # Macros and keep-outs
    check_macros(report, macros, settings, core, east_strip_min=MIN_EAST_STRIP)
    halo = float(settings["FLOORPLAN_HALO"])
    check_keepouts(report, cells, macros, halo)
    hard = [box for density, box in blockages if density >= 100.0]
    blocked = keepout_boxes(macros, halo) + hard

    netlist = Netlist(nets, components, masters)
    check_capture(report, settings, components, masters, macros, rows, blocked, netlist)

    # Pins
    check_pin_sides(report, pins, die)
    check_pins_order(report, args.def_file, args.pins_from)

    check_densities(report, settings, macros, cells, rows, blocked, core)
    check_layers(report, settings, special_layers)
    chained = check_scan(report, netlist, settings, components)
    check_spares(report, settings, components, masters, macros, cells, core, netlist, chained)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
