#!/usr/bin/env python3
"""Routed lengths of revision E1's new and rerouted nets against their bounds."""

import argparse
import json
import os
import sys

from eco_layout import Def, LayoutError, Lef, tree_length, unescape

NEW_FACTOR, NEW_MARGIN = 1.5, 20.0
REROUTED_FACTOR, REROUTED_MARGIN = 1.2, 20.0
HELD_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
ALL_STARTS = 30


def read_changes(path):
    with open(path) as handle:
        changes = json.load(handle)
    if not isinstance(changes, dict):
        raise LayoutError(f"{path}: not a JSON object")
    lists = {}
    for key in ("new_nets", "rerouted"):
        value = changes.get(key)
        if not isinstance(value, list) or not all(isinstance(n, str) and n for n in value):
            raise LayoutError(f"{path}: {key} must be a list of net names")
        lists[key] = [unescape(n) for n in value]
    if not lists["new_nets"] and not lists["rerouted"]:
        raise LayoutError(f"{path} lists no nets at all")
    for key, names in lists.items():
        twice = sorted({n for n in names if names.count(n) > 1})
        if twice:
            raise LayoutError(f"{path}: {key} names {', '.join(twice)} more than once")
    both = sorted(set(lists["new_nets"]) & set(lists["rerouted"]))
    if both:
        raise LayoutError(f"{path}: {', '.join(both)} listed both as new and as rerouted")
    return lists["new_nets"], lists["rerouted"]


def shortest_tree(layout, net, rects):
    """Shortest of the trees grown from each pin (from the driver alone on a large net), in DBU."""
    points = [layout.pin_position(c, p) for c, p in net.pins]
    if len(points) < 2:
        return 0
    driver = next((k for k, (c, p) in enumerate(net.pins) if layout.drives(c, p)), 0)
    starts = range(len(points)) if len(points) <= ALL_STARTS else [driver]
    return min(tree_length(points, start, rects, layout.die) for start in starts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    new_nets, rerouted = read_changes(args.changes)
    lef = Lef(args.lef)
    final = Def(args.final_def, lef)
    same = os.path.realpath(args.start_def) == os.path.realpath(args.final_def)
    start = final if same else Def(args.start_def, lef)
    um = 1.0 / final.dbu

    # Macros as obstacles, alike in both layouts
    macros = final.obstacles()
    if start is not final and start.obstacles() != macros:
        raise LayoutError("the macros' placement or obstructions differ between the start and final DEF")
    rects = [r for _, _, pieces, _ in macros for r in pieces]

    rows = []
    failures = []
    for name, cls in [(n, "new") for n in new_nets] + [(n, "rerouted") for n in rerouted]:
        after = final.net(name)
        before = start.net(name)
        if after is None:
            failures.append(f"{name}: not in the final DEF")
            rows.append([name, cls, "-", "-", "-", "-", "-", "-", "-", "FAIL missing"])
            continue
        length = after.length() * um
        held = after.length(HELD_LAYERS) * um
        before_text = f"{before.length() * um:.1f}" if before else "-"
        problem = None
        free = path = None
        if len(after.pins) >= 2 and not after.routed:
            problem = "not routed"
        if cls == "new":
            free = shortest_tree(final, after, []) * um
            path = shortest_tree(final, after, rects) * um
            bound = NEW_FACTOR * path + NEW_MARGIN
        elif before is None:
            problem = "not in the start DEF"
            bound = None
        else:
            if sorted(before.pins) != sorted(after.pins):
                problem = "connections changed"
            bound = REROUTED_FACTOR * before.length() * um + REROUTED_MARGIN
        if problem is None and length > bound + 1e-9:
            problem = f"over by {length - bound:.1f} um"
        if problem:
            failures.append(f"{name}: {problem}")
        rows.append([name, cls, str(len(after.pins)), before_text, f"{length:.1f}", f"{held:.1f}",
                     "-" if free is None else f"{free:.1f}", "-" if path is None else f"{path:.1f}",
                     "-" if bound is None else f"{bound:.1f}", f"FAIL {problem}" if problem else "PASS"])

    title = ["net", "class", "pins", "before", "after", "held", "free", "path", "bound", "result"]
    widths = [max(len(str(r[k])) for r in rows + [title]) for k in range(len(title))]
    table = ["  ".join(str(v).ljust(w) if k in (0, 1, 9) else str(v).rjust(w)
                       for k, (v, w) in enumerate(zip(r, widths))).rstrip() for r in [title] + rows]
    pieces = sum(len(p) for _, _, p, _ in macros)
    passable = max([share for _, _, _, share in macros] or [0.0])
    lines = [
        "Revision E1: routed lengths of the new and rerouted nets",
        f"start DEF  {args.start_def}",
        f"final DEF  {args.final_def}",
        f"changes    {args.changes}",
        "",
        "Lengths (um) are the wire segments summed over every routing layer, Metal1 to TopMetal2, read the same",
        "way from both DEFs. Vias, RECT patches and extension values add nothing. 'held' is the part of 'after'",
        "above Metal4. A new net may be at most 1.5 x path + 20 um and a rerouted net at most 1.2 x its start",
        "length + 20 um. For two pins 'path' is the shortest rectilinear path between the pin centres around",
        "the macros. For more pins it is a tree grown pin by pin, each joined by its shortest path to the tree,",
        "the shortest over every starting pin: a heuristic and an upper estimate of the shortest tree, so the",
        "bound is at most that much looser. 'free' is the same tree with no macros.",
        f"Obstacles: {len(macros)} macros in {pieces} rectangles where Metal1 to Metal4 are all blocked, "
        f"at most {100 * passable:.1f}% of a macro passable (1 um grid, supply pins as blockage)",
        "",
    ] + table + [""]
    if failures:
        lines.append(f"FAIL: {len(failures)} of {len(rows)} nets: " + "; ".join(failures))
    else:
        lines.append(f"PASS: {len(rows)} nets within their bounds")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"eco_lengths: {error}")
