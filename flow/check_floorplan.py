#!/usr/bin/env python3
"""Holds a placed tonlesap_fec DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

import numpy as np

from floorplan import ROW_HEIGHT

NORTH_ROW = {"u_bank0": "N", "u_bank1": "N", "u_sched0": "N"}
SOUTH_ROW = {"u_bank2": "FS", "u_bank3": "FS", "u_sched1": "FS"}
SOLVER_ROW = {"u_peel": "FS", "u_rng": "FS", "u_dense": "FS"}
PIN_SIDES = [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "south")]
CORE_CHAINS = 7
ISSUE = "u_replay.u_issue."
TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def read_settings(paths, settings=None):
    """Exported settings of the make files in order, later ones over earlier ones. An include of a file beside
    the including one is followed, and undefine removes a setting."""
    settings = {} if settings is None else settings
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
            match = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if match:
                read_settings([Path(path).parent / match.group(1)], settings)
            match = re.match(r"\s*undefine\s+(\w+)\s*$", line)
            if match:
                settings.pop(match.group(1), None)
    return settings


def read_pin_shapes(path):
    """Every pin of a DEF in DEF units: its direction and use, and each port's shapes, place and orientation."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    number = r"(-?\d+)"
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        ports = []
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            shapes = tuple(sorted((layer, tuple(map(int, box))) for layer, *box in re.findall(
                rf"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                rf"\s+\(\s*{number}\s+{number}\s*\)\s+\(\s*{number}\s+{number}\s*\)", port)))
            if len(re.findall(r"\+\s+(?:LAYER|POLYGON|VIA)\b", port)) != len(shapes):
                sys.exit(f"pin {name.group(1)} of {path} has a shape that this check does not read")
            place = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*{number}\s+{number}\s*\)\s+(\w+)", port)
            ports.append((shapes, (int(place.group(1)), int(place.group(2))) if place else None,
                          place.group(3) if place else None))
        pins[name.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
            "ports": sorted(ports, key=repr)}
    return units, pins


def describe_port(port):
    shapes, at, orient = port
    where = f"at {at} {orient}" if at else "unplaced"
    return f"{where}, " + ", ".join(f"{layer} {box}" for layer, box in shapes[:2]) + (
        f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            pin_boxes = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
                pin_boxes[pin] = [tuple(map(float, box)) for box in
                                  re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
                "pin_boxes": pin_boxes,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", statement)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins.setdefault(name.group(1).replace("\\", ""), []).append({
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            body = match.group(2).split("+")[0]
            nets[match.group(1).replace("\\", "")] = [
                (comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s*(?:\+\s+PARTIAL\s+([\d.]+))?[^;]*?RECT\s+\(\s*(\S+)\s+(\S+)\s*\)"
                             r"\s+\(\s*(\S+)\s+(\S+)\s*\)", section(text, "BLOCKAGES")):
        density = float(match.group(1)) if match.group(1) else 100.0
        blockages.append((density, [float(v) / units for v in match.groups()[1:]]))

    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count) * float(step) / units, y0 + ROW_HEIGHT))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        sys.exit(f"{path} has a row that this check does not read")
    return die, components, pins, nets, blockages, special_layers, rows


# Spare cluster contents: cell, count, inputs tied low, inputs tied high
SPARE_CELLS = {"sg13g2_inv_2": (2, "A", ""), "sg13g2_nand2_1": (2, "", "A B"), "sg13g2_nor2_1": (2, "A B", ""),
               "sg13g2_and2_1": (3, "", "A B"), "sg13g2_or2_1": (1, "A B", ""), "sg13g2_xor2_1": (1, "A B", ""),
               "sg13g2_mux2_1": (1, "A0 A1 S", ""), "sg13g2_a21oi_1": (1, "B1", "A1 A2"),
               "sg13g2_o21ai_1": (1, "A1 A2", "B1"), "sg13g2_buf_4": (1, "A", ""), "sg13g2_sdfrbp_1": (1, "D", ""),
               "sg13g2_tielo": (1, "L_LO", ""), "sg13g2_tiehi": (1, "", "L_HI")}
SPARE_CLUSTER = {cell: count for cell, (count, _, _) in SPARE_CELLS.items()}
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def split_components(components, masters):
    """Macros by unit, and the standard cells without fill as boxes with their names."""
    macros = {}
    cells = []
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master]["block"]:
            macros[re.split(r"[./]", name)[0]] = (x, y, x + width, y + height, orient, status)
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append((x, y, x + width, y + height, name))
            cell_area += width * height
    return macros, cells, cell_area, macro_area


def check_macros(report, macros, settings, core, east_strip_min):
    """The nine SRAMs in revision A's arrangement: rows, orientation, spacing, channels and room left."""
    expected = {**NORTH_ROW, **SOUTH_ROW, **SOLVER_ROW}
    report.check(set(macros) == set(expected), f"macros {sorted(macros)}")
    if set(macros) != set(expected):
        sys.exit(1)
    for unit, orient in expected.items():
        report.check(macros[unit][4] == orient, f"{unit} orientation {macros[unit][4]}, pins face "
                                                f"{'down' if macros[unit][4] == 'N' else 'up'}")
        report.check(macros[unit][5] in ("FIXED", "FIRM"), f"{unit} fixed")
        x0, y0, x1, y1 = macros[unit][:4]
        report.check(x0 >= core[0] - TOLERANCE and y0 >= core[1] - TOLERANCE and x1 <= core[2] + TOLERANCE
                     and y1 <= core[3] + TOLERANCE, f"{unit} inside the core")

    # Halos must not overlap either, so the spacing is the larger of the gap and two halos
    halo = float(settings["FLOORPLAN_HALO"])
    gap = float(settings["FLOORPLAN_GAP"])
    spacing = max(gap, 2 * halo)
    channel = float(settings["FLOORPLAN_CHANNEL"])
    names = sorted(macros)
    close = 0
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macros[first], macros[second]
            separation = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if separation < spacing - TOLERANCE:
                report.check(False, f"{first} and {second} {separation:.1f} um apart, under the {spacing} um gap")
                close += 1
    if not close:
        report.check(True, f"macros at least {spacing} um apart")

    def row_order(units):
        return all(macros[units[k]][2] + gap - TOLERANCE <= macros[units[k + 1]][0] for k in range(len(units) - 1))

    report.check(row_order(["u_bank0", "u_bank1", "u_sched0"]) and row_order(["u_bank2", "u_bank3", "u_sched1"]),
                 "banks west of the schedule pair, in both rows")
    report.check(row_order(["u_peel", "u_rng", "u_dense"]), "peel, rng and dense from west to east")
    for north, south in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3"), ("u_sched0", "u_sched1")):
        report.check(abs(macros[north][0] - macros[south][0]) < TOLERANCE, f"{north} above {south}")
    bank_channel = macros["u_bank0"][1] - macros["u_bank2"][3]
    report.check(abs(bank_channel - channel) < 4.0, f"bank channel {bank_channel:.1f} um (target {channel})")
    schedule_channel = macros["u_sched0"][1] - macros["u_sched1"][3]
    report.check(schedule_channel >= channel - TOLERANCE, f"schedule channel {schedule_channel:.1f} um")
    east_strip = core[2] - macros["u_sched0"][2]
    report.check(east_strip >= east_strip_min, f"east strip {east_strip:.1f} um")
    report.check(all(abs(macros[u][1] - core[1]) < TOLERANCE for u in SOLVER_ROW), "solver memories on the south edge")
    report.check(all(macros[u][1] > macros["u_peel"][3] + 2 * halo for u in SOUTH_ROW), "solver band below the spine")


def check_keepouts(report, cells, macros, halo):
    if not cells:
        return
    boxes = np.array([c[:4] for c in cells])
    for unit, (x0, y0, x1, y1, _, _) in macros.items():
        separation = np.maximum.reduce([x0 - boxes[:, 2], boxes[:, 0] - x1, y0 - boxes[:, 3], boxes[:, 1] - y1])
        inside = np.flatnonzero(separation < halo - TOLERANCE)
        report.check(inside.size == 0, f"no cell within the {halo} um halo of {unit}"
                     + (f" ({inside.size}, first {cells[inside[0]][4]})" if inside.size else ""))


def keepout_boxes(macros, halo):
    return [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1, *_ in macros.values()]


def row_area(rows, box, blocked):
    """Area of the rows inside a box, less the parts of each row that a blocked box overlaps."""
    x0, y0, x1, y1 = box
    area = 0.0
    for row_x0, row_y0, row_x1, row_y1 in rows:
        height = min(row_y1, y1) - max(row_y0, y0)
        low, high = max(row_x0, x0), min(row_x1, x1)
        if height <= 0 or high <= low:
            continue
        cuts = sorted((max(b[0], low), min(b[2], high)) for b in blocked
                      if b[1] < row_y1 - 0.001 and b[3] > row_y0 + 0.001 and b[0] < high and b[2] > low)
        free, end = 0.0, low
        for start, stop in cuts:
            if start > end:
                free += start - end
            end = max(end, stop)
        free += max(0.0, high - end)
        area += free * height
    return area


def region_density(cells, box, rows=None, blocked=()):
    """Standard-cell area inside a box over the row area there, with the blocked boxes taken off the rows.
    Without rows the box's own area is taken, as in the recorded figures of revisions A to D. The box can be
    up to a row larger at each edge that meets a halo, since the rows stop short of it."""
    boxes = np.array([c[:4] for c in cells])
    x0, y0, x1, y1 = box
    overlap = (np.clip(np.minimum(boxes[:, 2], x1) - np.maximum(boxes[:, 0], x0), 0, None)
               * np.clip(np.minimum(boxes[:, 3], y1) - np.maximum(boxes[:, 1], y0), 0, None))
    room = row_area(rows, box, blocked) if rows is not None else (x1 - x0) * (y1 - y0)
    return overlap.sum() / room if room > 0 else float("inf"), overlap.sum(), room


def issue_window(macros, halo):
    return (macros["u_sched0"][0], macros["u_sched1"][3] + halo, macros["u_sched0"][2], macros["u_sched0"][1] - halo)


def spare_clusters(components, masters):
    """Spare cells by cluster index, each as master, box and name."""
    clusters = {}
    for name, (master, _, x, y, _) in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            width, height = masters[master]["size"]
            clusters.setdefault(int(match.group(1)), []).append((master, x, y, x + width, y + height, name))
    return clusters


def cluster_centres(clusters):
    return {index: (sum((m[1] + m[3]) / 2 for m in members) / len(members),
                    sum((m[2] + m[4]) / 2 for m in members) / len(members)) for index, members in clusters.items()}


def check_cluster_contents(report, clusters):
    incomplete = [index for index, members in clusters.items()
                  if sorted(m[0] for m in members) != sorted(c for c, n in SPARE_CLUSTER.items() for _ in range(n))]
    report.check(not incomplete, f"every cluster holds its 18 cells {incomplete[:5] if incomplete else ''}")


def check_spares_outside(report, clusters, keepouts):
    in_halo = [m[5] for members in clusters.values() for m in members
               if any(m[1] < x1 and m[3] > x0 and m[2] < y1 and m[4] > y0 for x0, y0, x1, y1 in keepouts)]
    report.check(not in_halo, f"no spare cell in a macro or halo" + (f" ({len(in_halo)}, first {in_halo[0]})"
                                                                     if in_halo else ""))


def check_spares(report, settings, components, masters, macros, cells, core, halo, window):
    """Spare clusters against the grid rule, worked out here again: one complete cluster near each grid point
    outside every macro and its halo, none in a halo, counted by region."""
    pitch = float(settings["SPARE_PITCH"])
    columns = max(1, round((core[2] - core[0]) / pitch))
    lines = max(1, round((core[3] - core[1]) / pitch))
    step_x, step_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / lines
    keepouts = keepout_boxes(macros, halo)
    points = []
    for line in range(lines):
        for column in range(columns):
            x, y = core[0] + (column + 0.5) * step_x, core[1] + (line + 0.5) * step_y
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts):
                points.append((x, y))

    clusters = spare_clusters(components, masters)
    spare_cells = sum(len(members) for members in clusters.values())
    logic_cells = sum(1 for *_, name in cells if not re.match(r"spare_\d+_", name)
                      and not components[name][0].startswith(("sg13g2_tap", "sg13g2_antenna")))
    report.check(len(clusters) == len(points), f"{len(clusters)} spare clusters, {len(points)} grid points of "
                 f"{columns} x {lines} outside the macros and halos")
    check_cluster_contents(report, clusters)
    check_spares_outside(report, clusters, keepouts)
    far = []
    centres = cluster_centres(clusters)
    for index, (x, y) in centres.items():
        nearest = min(np.hypot(x - px, y - py) for px, py in points) if points else float("inf")
        if nearest > 0.25 * pitch:
            far.append(f"spare_{index} {nearest:.0f} um")
    report.check(not far, f"every cluster within {0.25 * pitch:.0f} um of its grid point {far[:3] if far else ''}")
    report.check(0.01 <= spare_cells / max(logic_cells, 1) <= 0.03,
                 f"{spare_cells} spare cells, {100.0 * spare_cells / max(logic_cells, 1):.2f}% of "
                 f"{logic_cells} other standard cells")

    # Regions of the floorplan, from the macro rows
    south_top = max(macros[u][3] for u in SOUTH_ROW) + halo
    north_bottom = min(macros[u][1] for u in NORTH_ROW) - halo
    east_edge = macros["u_sched0"][2] + halo
    regions = {"issue window": 0, "bank channel": 0, "east strip": 0, "solver band": 0, "other": 0}
    for x, y in centres.values():
        if window[0] <= x <= window[2] and window[1] <= y <= window[3]:
            regions["issue window"] += 1
        elif south_top <= y <= north_bottom and x < window[0]:
            regions["bank channel"] += 1
        elif x > east_edge:
            regions["east strip"] += 1
        elif y < south_top - halo and y > 0:
            regions["solver band"] += 1
        else:
            regions["other"] += 1
    print("note  spare clusters by region: " + ", ".join(f"{name} {count}" for name, count in regions.items()))


def check_pin_sides(report, pins, die):
    wrong = 0
    for name, shapes in sorted(pins.items()):
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        side = next(side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern))
        for shape in shapes:
            if shape["at"] is None:
                report.check(False, f"pin {name} is not placed")
                wrong += 1
                continue
            x, y = shape["at"]
            found = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                     "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
            layer_ok = shape["layer"] == ("Metal2" if side == "south" else "Metal3")
            if not found[side] or not layer_ok:
                report.check(False, f"pin {name} at ({x:.1f}, {y:.1f}) on {shape['layer']}, expected {side}")
                wrong += 1
    if not wrong:
        report.check(True, "signal pins: s_axis_* west, m_axis_* east, the rest south")
    supply_layers = {s["layer"] for shapes in pins.values() for s in shapes if s["use"] in ("POWER", "GROUND")}
    report.check(supply_layers == {"TopMetal1"}, f"supply pins on {sorted(supply_layers)}")


def check_pins_exact(report, def_file, pins_from):
    """Pins against the reference DEF, exactly in DEF units."""
    units, own = read_pin_shapes(def_file)
    reference_units, reference = read_pin_shapes(pins_from)
    report.check(units == reference_units, f"DEF units {units} per um, reference {reference_units}")
    missing = sorted(set(reference) - set(own))
    extra = sorted(set(own) - set(reference))
    report.check(not missing and not extra, f"{len(own)} pins, {len(reference)} in {pins_from}"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    compared = 0
    differing = []
    for name in sorted(set(own) & set(reference)):
        compared += 1
        mine, theirs = own[name], reference[name]
        if (mine["direction"], mine["use"]) != (theirs["direction"], theirs["use"]):
            differing.append(f"{name} is {mine['direction']} {mine['use']}, "
                             f"reference {theirs['direction']} {theirs['use']}")
        elif mine["ports"] != theirs["ports"]:
            if len(mine["ports"]) != len(theirs["ports"]):
                differing.append(f"{name} has {len(mine['ports'])} ports, reference {len(theirs['ports'])}")
            else:
                port, other = next((a, b) for a, b in zip(mine["ports"], theirs["ports"]) if a != b)
                differing.append(f"{name} {describe_port(port)}; reference {describe_port(other)}")
    for text in differing[:10]:
        print(f"        {text}")
    shapes = sum(len(port[0]) for pin in own.values() for port in pin["ports"])
    report.check(compared > 0 and not differing,
                 f"{compared - len(differing)} of {compared} pins ({shapes} shapes) equal to the reference "
                 f"in direction, layer, place, orientation and shape")


def check_layers(report, settings, special_layers):
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal1" and settings.get("MAX_ROUTING_LAYER") == "TopMetal1",
                 f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check("TopMetal2" not in special_layers, f"grid layers {sorted(special_layers)}, none on TopMetal2")


class Netlist:
    """Drivers and loads of the DEF's nets, by the directions of the LEF pins."""

    repeaters = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dly")

    def __init__(self, nets, components, masters):
        self.components, self.masters = components, masters
        self.pin_nets = {}
        self.loads = {}
        self.drivers = {}
        self.net_of = {}
        for net, connections in nets.items():
            for comp, pin in connections:
                if comp == "PIN":
                    self.pin_nets[pin.replace("\\", "")] = net
                    continue
                self.net_of[(comp, pin)] = net
                direction = masters[components[comp][0]]["pins"].get(pin, "INOUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (comp, pin)
                else:
                    self.loads.setdefault(net, []).append((comp, pin))

    def pins_of(self, comp):
        return self.masters[self.components[comp][0]]["pins"]

    def output_net(self, comp):
        for pin, direction in self.pins_of(comp).items():
            if direction == "OUTPUT" and (comp, pin) in self.net_of:
                return self.net_of[(comp, pin)]
        return None

    def clock_port(self, net):
        for _ in range(32):
            if net in self.drivers:
                comp, pin = self.drivers[net]
                inputs = [p for p, d in self.pins_of(comp).items() if d == "INPUT" and (comp, p) in self.net_of]
                clock_pin = "CLK" if "CLK" in inputs else (inputs[0] if inputs else None)
                if clock_pin is None:
                    return None
                net = self.net_of[(comp, clock_pin)]
            else:
                ports = [p for p, n in self.pin_nets.items() if n == net]
                return ports[0] if ports else None
        return None

    def fanout_tree(self, net):
        """Nets that a net reaches through buffers and inverters, with their inversion."""
        reached = [(net, 0)]
        for current, inverted in reached:
            for comp, _ in self.loads.get(current, []):
                master = self.components[comp][0]
                if master.startswith(self.repeaters) and self.output_net(comp) is not None:
                    reached.append((self.output_net(comp), inverted ^ master.startswith("sg13g2_inv")))
        return reached


def check_scan(report, netlist, settings, components):
    """Scan chains from scan_in to scan_out on their clocks, and the scan_en tree; returns the chained flops."""
    scan_masters = set(settings["SCAN_SWAP"].split()[1::2])
    excluded = settings["SCAN_EXCLUDE"].split()
    pin_nets, loads, net_of = netlist.pin_nets, netlist.loads, netlist.net_of
    chained = set()
    for chain in range(CORE_CHAINS + 1):
        net = pin_nets.get(f"scan_in[{chain}]")
        flops = []
        end = pin_nets.get(f"scan_out[{chain}]")
        while net is not None and net != end:
            reached = netlist.fanout_tree(net)
            following = [(c, inverted) for n, inverted in reached for c, p in loads.get(n, []) if p == "SCD"]
            if any(n == end and not inverted for n, inverted in reached):
                net = end
            elif len(following) == 1 and not following[0][1]:
                flops.append(following[0][0])
                net = net_of.get((following[0][0], "Q"))
            else:
                net = None
        domains = {netlist.clock_port(net_of.get((f, "CLK"))) for f in flops}
        wanted = "pclk" if chain == CORE_CHAINS else "clk"
        report.check(net == end and flops and domains == {wanted},
                     f"scan chain {chain}: {len(flops)} flops from scan_in to scan_out, clocks {sorted(map(str, domains))}")
        bad = [f for f in flops if any(fnmatch.fnmatchcase(f, pattern) for pattern in excluded)]
        report.check(not bad, f"scan chain {chain} holds no synchronizer flop {bad[:3] if bad else ''}")
        chained.update(flops)
    scan_flops = {n for n, c in components.items() if c[0] in scan_masters}
    report.check(scan_flops == chained, f"every scan flop is in a chain ({len(chained)} of {len(scan_flops)})")

    # scan_en tree
    tree = netlist.fanout_tree(pin_nets.get("scan_en"))
    fanouts = [len(loads.get(net, [])) for net, _ in tree]
    scan_enables = sum(1 for net, inverted in tree for c, p in loads.get(net, []) if p == "SCE" and not inverted)
    report.check(len(tree) > 1 and max(fanouts) <= 8,
                 f"scan_en buffer tree: {len(tree)} nets, largest fanout {max(fanouts)}")
    clock_gates = sum(1 for c in components.values() if c[0].startswith("sg13g2_slgcp"))
    report.check(scan_enables == len(scan_flops) + clock_gates, f"scan_en reaches {scan_enables} scan enables "
                 f"({len(scan_flops)} flops and {clock_gates} clock gates)")
    return chained


def load_design(def_file, configs, sizes, lefs):
    """Settings, masters and DEF contents; stops if a master has no LEF view."""
    settings = read_settings([*configs, sizes])
    lefs = lefs or (
        [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
        + sorted(str(p) for p in Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")).glob("*.lef")))
    masters = read_lef(lefs)
    design = read_def(def_file)
    report = Report()
    missing = sorted({c[0] for c in design[1].values() if c[0] not in masters})
    report.check(not missing, f"every master has a LEF view {missing[:5] if missing else ''}")
    if missing:
        sys.exit(1)
    return report, settings, masters, design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, config.mk or a variant's")
    parser.add_argument("--sizes", required=True, help="the make include written by floorplan.py")
    parser.add_argument("--lef", nargs="*", help="LEFs of cells and macros; default the platform's and the kit's SRAMs")
    parser.add_argument("--pins-from", help="DEF whose pins every pin must equal in layer, place and shape")
    parser.add_argument("--spares", action="store_true", help="check the spare clusters against SPARE_PITCH")
    args = parser.parse_args()

    report, settings, masters, design = load_design(args.def_file, args.config, args.sizes, args.lef)
    die, components, pins, nets, blockages, special_layers, rows = design

    # Die, core and utilization
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = 1.5
    target = 0.46
    report.check(abs(die_w / die_h - aspect) < 0.01, f"die {die_w:.1f} x {die_h:.1f} um, {die_w / die_h:.3f}:1 wide")
    expected_die = [float(v) for v in settings["DIE_AREA"].split()]
    report.check(np.allclose(die, expected_die, atol=0.01), "die as the frozen outline in floorplan.py")

    macros, cells, cell_area, macro_area = split_components(components, masters)
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    start = (float(settings["FLOORPLAN_CELL_AREA"]) + float(settings["FLOORPLAN_MACRO_AREA"])) / (core_w * core_h)
    placed = (cell_area + macro_area) / (core_w * core_h)
    report.check(abs(start - target) <= 0.005, f"starting utilization {start:.3f} against {target}")
    report.check(placed < target + 0.12, f"placed utilization {placed:.3f} (cells {cell_area:.0f} um2, "
                                         f"macros {macro_area:.0f} um2)")

    check_macros(report, macros, settings, core, east_strip_min=300.0)
    halo = float(settings["FLOORPLAN_HALO"])
    check_keepouts(report, cells, macros, halo)

    # Issue window at lower density
    # The blockage that holds it down is removed after global placement, so the cells are counted instead.
    # Each of the two settings is checked only where the flow sets it, as the layout scripts do.
    if "ISSUE_WINDOW_DENSITY" not in settings:
        print("note  ISSUE_WINDOW_DENSITY is not set: no issue-window density to check")
    window = issue_window(macros, halo)
    if cells and "ISSUE_WINDOW_DENSITY" in settings:
        used, _, _ = region_density(cells, window)
        issue_window_density = float(settings["ISSUE_WINDOW_DENSITY"]) / 100.0
        report.check(0.05 < used <= issue_window_density,
                     f"cell density in the issue window {used:.2f} (at most {issue_window_density:.2f})")

    # Issue cells keep a free site on each side, unless ISSUE_WINDOW_PADDING is 0
    padded = settings.get("ISSUE_WINDOW_PADDING", "1") != "0"
    if not padded:
        print("note  ISSUE_WINDOW_PADDING is 0: issue cells are not padded, so their free sites are not checked")
    by_row = {}
    for x0, y0, x1, y1, name in cells:
        by_row.setdefault(round(y0, 2), []).append((x0, x1, name))
    issue_cells = 0
    abutting = 0
    for row in by_row.values():
        row.sort()
        for k, (x0, x1, name) in enumerate(row):
            if not name.startswith(ISSUE):
                continue
            issue_cells += 1
            if (k > 0 and row[k - 1][1] > x0 - 0.01) or (k + 1 < len(row) and row[k + 1][0] < x1 + 0.01):
                abutting += 1
    if padded:
        report.check(issue_cells > 0 and abutting <= 0.01 * issue_cells,
                     f"issue cells with a free site on each side: {issue_cells - abutting} of {issue_cells}")

    if args.spares:
        check_spares(report, settings, components, masters, macros, cells, core, halo, window)

    check_pin_sides(report, pins, die)
    if args.pins_from:
        check_pins_exact(report, args.def_file, args.pins_from)
    check_layers(report, settings, special_layers)
    check_scan(report, Netlist(nets, components, masters), settings, components)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
