#!/usr/bin/env python3
"""A copy of a DEF with one macro and one pin moved by a distance along x, for the negative run of revision F's
floorplan check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, required=True, help="um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = round(args.dx * units)

    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + step} {match.group(3)} )"

    macro = re.compile(r"(^\s*- " + re.escape(args.macro) + r" \S+ \+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)", re.M)
    text, macros = macro.subn(shift, text, count=1)
    pin = re.compile(r"(^\s*- " + re.escape(args.pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)",
                     re.M | re.S)
    text, pins = pin.subn(shift, text, count=1)
    if macros != 1 or pins != 1:
        sys.exit(f"slot_misplace: moved {macros} macros named {args.macro} and {pins} pins named {args.pin}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
