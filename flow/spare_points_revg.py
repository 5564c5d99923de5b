#!/usr/bin/env python3
"""Points and legal places for revision G's spare clusters, placed by logic in either macro arrangement.

The core is cut into three regions by the macros' places: the channel (from the lower bank row's south edge up,
with the strips beside the banks), the solver band (below it, between the row under the lower banks and the south
row, with the space under u_peel) and the south-east corner (east of the south row, by the south pins). The
clusters are shared out and centred as in revision E (flow/spare_points.py). Each cluster then gets the nearest
free place for its two lines of cells on the rows, clear of every keep-out and of the clusters placed before it,
so that the flow can fix it there.

Input: --cells as flow/spare_points.py reads it, and --rows with lines 'row Y X0 X1' (um, one per row piece).
Output: 'point REGION X Y' for each cluster's centre and 'place INDEX X0 Y0 X1 Y1' for the lower-left corners of
its lower and upper line, in the same order, with the table of the share out.
"""

import argparse
import sys

import numpy as np

from floorplan import ROW_HEIGHT, SITE_WIDTH
from spare_points import CELLS_PER_CLUSTER, kmeans, read_input, share_out

REGIONS = ("channel", "solver band", "south-east corner")

# Revision E's and F's count, which their 2% rule gave them. The rule gives 50 or 51 here, as the arrangement
# changes the cells that timing-driven placement adds, so the count is held instead.
CLUSTERS = 50
SEARCH_ROWS = 12
SEARCH_SITES = 100


def region_boxes(macros, core, halo):
    """Boxes of each region, from the macros' places; the channel's box holds first, then the corner's, then the
    band's. The south row is the pair of macros on the core's south edge, the table and dense core or the
    schedule pair."""
    need = ("u_bank2", "u_bank3", "u_peel", "u_sched0", "u_sched1", "u_rng", "u_dense")
    missing = [unit for unit in need if unit not in macros]
    if missing:
        sys.exit(f"spare_points_revg: macros not found: {' '.join(missing)}")
    cx0, cy0, cx1, cy1 = core
    south = [unit for unit in ("u_rng", "u_dense", "u_sched0", "u_sched1") if macros[unit][1] < cy0 + halo]
    if len(south) != 2:
        sys.exit(f"spare_points_revg: expected two macros on the south edge, found {south}")
    lower_banks = min(macros["u_bank2"][1], macros["u_bank3"][1])
    south_east = max(macros[unit][2] for unit in south) + halo
    south_top = max(macros[unit][3] for unit in south) + halo
    return {
        "channel": (cx0, lower_banks, cx1, cy1),
        "south-east corner": (south_east, cy0, cx1, south_top),
        "solver band": (cx0, cy0, cx1, lower_banks),
    }


def region_of(points, boxes):
    points = np.atleast_2d(points)
    labels = np.full(len(points), "", dtype=object)
    for region in ("channel", "south-east corner", "solver band"):
        x0, y0, x1, y1 = boxes[region]
        inside = (labels == "") & (points[:, 0] >= x0) & (points[:, 0] < x1) \
            & (points[:, 1] >= y0) & (points[:, 1] < y1)
        labels[inside] = region
    labels[labels == ""] = "solver band"
    return labels


def nearest_free(x, y, region, keepouts, boxes, core, margin):
    """The point itself if it lies in no keep-out, else the nearest point of the core in its region at the margin
    outside every keep-out. Overlapping halos and capture rows can pass a point back and forth between them, so
    every edge and corner of the keep-outs is tried at once."""
    blocked = np.array(keepouts)

    def free(px, py):
        return not np.any((blocked[:, 0] <= px) & (px <= blocked[:, 2]) & (blocked[:, 1] <= py) & (py <= blocked[:, 3]))

    if free(x, y):
        return x, y
    xs = {x} | {v for b in keepouts for v in (b[0] - margin, b[2] + margin)}
    ys = {y} | {v for b in keepouts for v in (b[1] - margin, b[3] + margin)}
    options = sorted((abs(px - x) + abs(py - y), px, py) for px in xs for py in ys)
    for _, px, py in options:
        inside = core[0] <= px <= core[2] and core[1] <= py <= core[3]
        if inside and free(px, py) and region_of(np.array([(px, py)]), boxes)[0] == region:
            return px, py
    sys.exit(f"spare_points_revg: no point outside the keep-outs near ({x:.1f}, {y:.1f}) in the {region}")


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] != "row":
                sys.exit(f"spare_points_revg: unparsed line: {line.strip()}")
            y, x0, x1 = (float(v) for v in parts[1:4])
            rows.setdefault(round(y, 3), []).append((x0, x1))
    if not rows:
        sys.exit(f"spare_points_revg: no rows in {path}")
    return rows


def line_boxes(x, low, widths, origin):
    """The two lines of a cluster centred on x, each on the site grid, the lower one on the row at low."""
    boxes = []
    for line, width in enumerate(widths):
        left = origin + round((x - width / 2 - origin) / SITE_WIDTH) * SITE_WIDTH
        y = low + line * ROW_HEIGHT
        boxes.append((round(left, 3), round(y, 3), round(left + width, 3), round(y + ROW_HEIGHT, 3)))
    return boxes


def legal_place(x, y, region, widths, rows, blocked, boxes, origin):
    """Nearest two rows and site column, from the cluster's centre, where both lines stand on one row piece each,
    clear of every blocked box, and all of the cluster lies in its region."""
    heights = sorted(rows)
    base = int(np.searchsorted(heights, y + 1e-6)) - 1
    obstacles = np.array(blocked)
    candidates = []
    for rows_off in range(-SEARCH_ROWS, SEARCH_ROWS + 1):
        index = base + rows_off
        if index < 0 or index + 1 >= len(heights) or abs(heights[index + 1] - heights[index] - ROW_HEIGHT) > 0.01:
            continue
        for sites in range(-SEARCH_SITES, SEARCH_SITES + 1):
            cx = x + sites * SITE_WIDTH
            candidates.append((abs(sites) * SITE_WIDTH + abs(heights[index] + ROW_HEIGHT - y), cx, heights[index]))
    for _, cx, low in sorted(candidates):
        lines = line_boxes(cx, low, widths, origin)
        if not all(any(x0 <= box[0] + 1e-6 and box[2] <= x1 + 1e-6 for x0, x1 in rows.get(box[1], []))
                   for box in lines):
            continue
        corners = [(box[0], box[1]) for box in lines] + [(box[2], box[3] - 1e-3) for box in lines]
        if set(region_of(np.array(corners), boxes)) != {region}:
            continue
        clear = True
        for x0, y0, x1, y1 in lines:
            if len(obstacles) and np.any((obstacles[:, 0] < x1 - 1e-6) & (obstacles[:, 2] > x0 + 1e-6)
                                         & (obstacles[:, 1] < y1 - 1e-6) & (obstacles[:, 3] > y0 + 1e-6)):
                clear = False
                break
        if clear:
            return lines
    sys.exit(f"spare_points_revg: no free place for a cluster within {SEARCH_ROWS} rows and {SEARCH_SITES} sites "
             f"of ({x:.1f}, {y:.1f}) in the {region}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--widths", type=float, nargs=2, required=True, help="widths of the two lines, um")
    parser.add_argument("--clusters", type=int, default=CLUSTERS)
    parser.add_argument("--margin", type=float, default=12.0, help="distance kept from a keep-out, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, keepouts, macros, core = read_input(args.cells)
    rows = read_rows(args.rows)
    points = cells[:, :2]
    weights = cells[:, 2]
    total = args.clusters
    boxes = region_boxes(macros, core, args.halo)
    labels = region_of(points, boxes)
    areas = {region: float(weights[labels == region].sum()) for region in REGIONS}
    counts, exact = share_out(total, areas)

    lines = [f"# {len(cells)} cells, {total} clusters of {CELLS_PER_CLUSTER} spare cells "
             f"({total * CELLS_PER_CLUSTER / len(cells):.2%})"]
    for region in REGIONS:
        lines.append(f"# region {region:18} cells {int((labels == region).sum()):6d} area {areas[region]:9.0f} um2 "
                     f"share {exact[region]:5.2f} clusters {counts[region]}")

    # Centres by region, then each cluster on its place, clear of the ones before it
    centres = []
    for region in REGIONS:
        if counts[region] == 0:
            continue
        member = labels == region
        found = kmeans(points[member], weights[member], counts[region])
        for x, y in sorted(map(tuple, found), key=lambda p: (round(p[1]), p[0])):
            x, y = nearest_free(float(x), float(y), region, keepouts, boxes, core, args.margin)
            centres.append((region, x, y))
    blocked = list(keepouts)
    places = []
    for region, x, y in centres:
        place = legal_place(x, y, region, args.widths, rows, blocked, boxes, core[0])
        blocked += place
        places.append(place)
        lines.append(f"point {region.replace(' ', '_')} {x:.2f} {y:.2f}")
    for index, (low, high) in enumerate(places):
        lines.append(f"place {index} {low[0]:.3f} {low[1]:.3f} {high[0]:.3f} {high[1]:.3f}")
    moved = [abs((p[0][0] + p[0][2]) / 2 - x) + abs(p[0][3] - y) for p, (_, x, y) in zip(places, centres)]
    lines.append(f"# places from their points: median {np.median(moved):.2f} um, largest {max(moved):.2f} um")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
