#!/usr/bin/env python3
"""Renumber the bits of named wires in a Yosys JSON netlist, bit k becoming bit WIDTH-1-k."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--wire", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    names = netlist["modules"][args.module]["netnames"]
    for wire in args.wire:
        if wire not in names:
            sys.exit(f"{args.module} has no wire {wire}")
        names[wire]["bits"].reverse()
        print(f"{wire}: {len(names[wire]['bits'])} bits renumbered")

    with open(args.output, "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    main()
