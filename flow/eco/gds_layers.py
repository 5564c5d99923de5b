#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: the wiring on every layer (the top cell's own shapes
and its via cells), by XOR, and its placed cells, by name and transformation. A base-layer change shows as a
differing placement."""

import argparse
import sys

import klayout.db as db


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", help="layer map of the kit, number/datatype to name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="layer names that may differ; with it, any other difference fails")
    args = parser.parse_args()

    names = {}
    if args.names:
        for line in open(args.names):
            fields = line.split()
            if len(fields) >= 4 and not fields[0].startswith("#") and fields[-2].isdigit() and fields[-1].isdigit():
                names.setdefault((int(fields[-2]), int(fields[-1])), fields[0])

    before, before_top = top_cell(args.before)
    after, after_top = top_cell(args.after)
    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True

    lines = ["layer datatype name shapes_before shapes_after xor_area_um2"]
    changed = []
    for key in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_all_cells()
                shapes.select_cells(top.name)
                shapes.select_cells("VIA_*")
                region = db.Region(shapes)
            regions.append(region)
        xor = regions[0] ^ regions[1]
        area = xor.area() * before.dbu * before.dbu
        name = names.get(key, "?")
        lines.append(f"{key[0]} {key[1]} {name} {regions[0].count()} {regions[1].count()} {area:.4f}")
        if not xor.is_empty():
            changed.append(f"{name} ({key[0]}/{key[1]})")

    # Cells and macros by name and place; the routing's vias are cells of their own, compared with the layers
    def placements(layout, top):
        return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()
                      if not layout.cell(inst.cell_index).name.startswith("VIA_"))

    placed_before, placed_after = placements(before, before_top), placements(after, after_top)
    same_cells = placed_before == placed_after
    lines.append(f"# placed cells: {len(placed_before)} before, {len(placed_after)} after, "
                 + ("identical" if same_cells else "DIFFERENT"))
    lines.append("# layers that differ: " + (", ".join(changed) if changed else "none"))
    forbidden = [name for name in changed if name.split(" ")[0] not in args.allowed]
    if args.allowed:
        lines.append("# layers outside " + " ".join(args.allowed) + " that differ: "
                     + (", ".join(forbidden) if forbidden else "none"))
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    if args.allowed and (forbidden or not same_cells):
        sys.exit("masks: FAIL, a held layer or a placed cell differs")
    if args.allowed:
        print("masks: PASS, only " + " ".join(args.allowed) + " differ")


if __name__ == "__main__":
    main()
