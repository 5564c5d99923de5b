#!/usr/bin/env python3
"""A copy of a DEF with the components whose names match a pattern moved by a distance, status and orientation
kept, a bad input for the floorplan checks."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--components", required=True, help="glob of component names, without DEF escapes")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step_x, step_y = round(args.dx * units), round(args.dy * units)
    moved = 0

    def shift(match):
        nonlocal moved
        if not fnmatch.fnmatchcase(match.group(2).replace("\\", ""), args.components):
            return match.group(0)
        moved += 1
        return f"{match.group(1)}( {int(match.group(3)) + step_x} {int(match.group(4)) + step_y} )"

    component = re.compile(r"(^\s*- (\S+) \S+ \+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) (-?\d+) \)", re.M)
    text = component.sub(shift, text)
    if moved == 0:
        sys.exit(f"def_shift: no placed component matches {args.components}")
    Path(args.output).write_text(text)
    print(f"{moved} components matching {args.components} moved by ({args.dx}, {args.dy}) um")


if __name__ == "__main__":
    main()
