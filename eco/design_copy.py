#!/usr/bin/env python3
"""Write the design.json of a patched copy: RTL and testbench paths point into the copy, the rest stays."""

import argparse
import json

COPIED = ("rtl/", "tb/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the copy, from the repository root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clk-period-ns", type=float, help="period and target of clk, if not those of the base")
    parser.add_argument("--flow-config", help="layout flow settings, if not those of the base")
    parser.add_argument("--flow-sdc", nargs="+", help="functional constraints, if not those of the base")
    parser.add_argument("--without-eco1", action="store_true",
                        help="the copy has no ECO 1, so its workload run takes no pass limit")
    args = parser.parse_args()

    def moved(path):
        return f"{args.root}/{path}" if path.startswith(COPIED) else path

    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    if args.clk_period_ns is not None:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = args.clk_period_ns
                clock["target_ns"] = args.clk_period_ns
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc

    # The patches add testbench files that the testbench includes. The workload compares the cycle model's
    # figures with the pass limit of ECO 1, which every revision but A has.
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]] + [f"{args.root}/tb"]
    if not args.without_eco1:
        bench["plusargs"] = [f"{run} +eco1" if "+test=workload" in run.split() else run
                             for run in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
