#!/usr/bin/env python3
"""Copy of a DEF with one spare cell moved into the halo of an SRAM, and at will one register moved by whole rows,
a bad input for the floorplan checks."""

import argparse
import re

from floorplan import ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--macro", default="u_rng.u_macro")
    parser.add_argument("--cell", default="spare_0_inv_2_a")
    parser.add_argument("--inset", type=float, default=5.0, help="distance outside the macro's edge, um")
    parser.add_argument("--register", help="instance to move as well, by its name without DEF escapes")
    parser.add_argument("--register-rows", type=int, default=16,
                        help="rows to move it north, or south if negative; an even number keeps the row's orientation")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macro = re.search(rf"- {re.escape(args.macro)} \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    if not macro:
        raise SystemExit(f"macro {args.macro} not found in {args.def_file}")

    # Just west of the macro's lower-left corner, inside its halo
    x = int(macro.group(1)) - int(args.inset * units)
    y = int(macro.group(2)) + 10 * units
    cell = re.compile(rf"(- {re.escape(args.cell)} \S+ \+ )PLACED \( \d+ \d+ \)")
    text, count = cell.subn(rf"\g<1>PLACED ( {x} {y} )", text)
    if count != 1:
        raise SystemExit(f"spare cell {args.cell}: {count} placements found")
    print(f"{args.cell} moved to ({x / units:.2f}, {y / units:.2f}) um, {args.inset} um west of {args.macro}")

    # The register keeps its status and orientation
    if args.register:
        name = "".join("\\\\?" + re.escape(c) if c in "[]" else re.escape(c) for c in args.register)
        register = re.compile(rf"(- {name} \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(-?\d+)( \))")
        found = register.findall(text)
        if len(found) != 1:
            raise SystemExit(f"register {args.register}: {len(found)} placements found")
        shift = args.register_rows * round(ROW_HEIGHT * units)
        text = register.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", text)
        print(f"{args.register} moved {shift / units:+.2f} um north")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
