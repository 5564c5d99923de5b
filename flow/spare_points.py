#!/usr/bin/env python3
"""Points for revision E's spare clusters, placed by logic.

The core is cut into the floorplan's regions by the macros' places: the spine (the channel between the bank and
schedule rows), the east strip beside the schedule pair, the south band above the solver memories and the
south-east corner east of them. The clusters are shared out among the regions by their placed standard-cell
area (largest remainder), and inside each region they go to the centres of an area-weighted k-means of its
cells, so that they sit where the logic is. A centre that falls in a macro or its halo moves to the nearest
point outside every keep-out in the same region.

Input (--cells): lines 'cell X Y AREA' (um, cell centres) and 'keepout X0 Y0 X1 Y1 NAME' and 'macro X0 Y0 X1 Y1
UNIT' and 'core X0 Y0 X1 Y1'. Output: lines 'point REGION X Y' in um, and a table of the share out.
"""

import argparse
import math
import sys

import numpy as np

REGIONS = ("spine", "east strip", "south band", "south-east corner")
CELLS_PER_CLUSTER = 16


def read_input(path):
    cells, keepouts, macros, core = [], [], {}, None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "cell":
                cells.append([float(v) for v in parts[1:4]])
            elif parts[0] == "keepout":
                keepouts.append(tuple(float(v) for v in parts[1:5]))
            elif parts[0] == "macro":
                macros[parts[5]] = tuple(float(v) for v in parts[1:5])
            elif parts[0] == "core":
                core = tuple(float(v) for v in parts[1:5])
            else:
                sys.exit(f"spare_points: unparsed line: {line.strip()}")
    if core is None or not cells or not keepouts:
        sys.exit("spare_points: the input lacks the core, the cells or the keep-outs")
    return np.array(cells), keepouts, macros, core


def region_boxes(macros, core, halo):
    """Boxes of each region, from the macros' places; the first region whose box holds a point owns it."""
    need = ("u_bank0", "u_bank2", "u_sched0", "u_sched1", "u_dense")
    missing = [unit for unit in need if unit not in macros]
    if missing:
        sys.exit(f"spare_points: macros not found: {' '.join(missing)}")
    cx0, cy0, cx1, cy1 = core
    spine_east = macros["u_sched0"][2] + halo
    spine_south = min(macros["u_bank2"][1], macros["u_sched1"][1]) - halo
    solver_east = macros["u_dense"][2] + halo
    return {
        "east strip": [(spine_east, cy0, cx1, cy1)],
        "spine": [(cx0, spine_south, spine_east, cy1)],
        "south-east corner": [(solver_east, cy0, spine_east, spine_south)],
        "south band": [(cx0, cy0, solver_east, spine_south)],
    }


def region_of(points, boxes):
    labels = np.full(len(points), "", dtype=object)
    for region in ("east strip", "spine", "south-east corner", "south band"):
        for x0, y0, x1, y1 in boxes[region]:
            inside = (labels == "") & (points[:, 0] >= x0) & (points[:, 0] < x1) \
                & (points[:, 1] >= y0) & (points[:, 1] < y1)
            labels[inside] = region
    labels[labels == ""] = "south band"
    return labels


def share_out(total, areas):
    """Largest-remainder share of total among the regions by area; a region with cells gets at least one."""
    whole = sum(areas.values())
    exact = {region: total * area / whole for region, area in areas.items()}
    counts = {region: int(math.floor(value)) for region, value in exact.items()}
    for region in sorted(exact, key=lambda r: exact[r] - counts[r], reverse=True):
        if sum(counts.values()) >= total:
            break
        counts[region] += 1
    for region, area in areas.items():
        if area > 0 and counts[region] == 0:
            donor = max(counts, key=lambda r: counts[r])
            counts[donor] -= 1
            counts[region] = 1
    return counts, exact


def kmeans(points, weights, count, seed=1, rounds=60):
    """Area-weighted k-means with a k-means++ start from a fixed seed."""
    rng = np.random.RandomState(seed)
    first = rng.choice(len(points), p=weights / weights.sum())
    centres = [points[first]]
    for _ in range(1, count):
        distance = np.min(((points[:, None, :] - np.array(centres)[None, :, :]) ** 2).sum(axis=2), axis=1)
        chance = weights * distance
        centres.append(points[rng.choice(len(points), p=chance / chance.sum())])
    centres = np.array(centres)
    for _ in range(rounds):
        nearest = np.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        moved = centres.copy()
        for index in range(count):
            member = nearest == index
            if member.any():
                moved[index] = (points[member] * weights[member, None]).sum(axis=0) / weights[member].sum()
        if np.allclose(moved, centres, atol=0.01):
            break
        centres = moved
    return centres


def outside_keepouts(x, y, keepouts, box, margin):
    """The point itself if it lies in no keep-out, else the nearest point just outside the keep-outs that hold
    it, inside the region's box."""
    bx0, by0, bx1, by1 = box
    for _ in range(8):
        holder = next(((x0, y0, x1, y1) for x0, y0, x1, y1 in keepouts if x0 <= x <= x1 and y0 <= y <= y1), None)
        if holder is None:
            return x, y
        x0, y0, x1, y1 = holder
        options = [(x0 - margin, y), (x1 + margin, y), (x, y0 - margin), (x, y1 + margin)]
        options = [(px, py) for px, py in options if bx0 <= px <= bx1 and by0 <= py <= by1]
        if not options:
            sys.exit(f"spare_points: no room outside the keep-out around ({x:.1f}, {y:.1f})")
        x, y = min(options, key=lambda p: abs(p[0] - x) + abs(p[1] - y))
    sys.exit(f"spare_points: point ({x:.1f}, {y:.1f}) stays in keep-outs")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--share", type=float, default=0.02, help="spare cells as a share of the design's cells")
    parser.add_argument("--margin", type=float, default=12.0, help="distance kept from a keep-out, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, keepouts, macros, core = read_input(args.cells)
    points = cells[:, :2]
    weights = cells[:, 2]
    total = max(1, round(args.share * len(cells) / CELLS_PER_CLUSTER))
    boxes = region_boxes(macros, core, args.halo)
    labels = region_of(points, boxes)
    areas = {region: float(weights[labels == region].sum()) for region in REGIONS}
    counts, exact = share_out(total, areas)

    lines = [f"# {len(cells)} cells, {total} clusters of {CELLS_PER_CLUSTER} spare cells ({args.share:.0%})"]
    for region in REGIONS:
        lines.append(f"# region {region:18} cells {int((labels == region).sum()):6d} area {areas[region]:9.0f} um2 "
                     f"share {exact[region]:5.2f} clusters {counts[region]}")
    for region in REGIONS:
        if counts[region] == 0:
            continue
        member = labels == region
        centres = kmeans(points[member], weights[member], counts[region])
        box = boxes[region][0]
        for x, y in sorted(map(tuple, centres), key=lambda p: (round(p[1]), p[0])):
            x, y = outside_keepouts(float(x), float(y), keepouts, box, args.margin)
            lines.append(f"point {region.replace(' ', '_')} {x:.2f} {y:.2f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
