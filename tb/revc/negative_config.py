#!/usr/bin/env python3
"""Write a design file and sign-off configuration that run one bench test on a patched copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", required=True, help="copy that replaces the design's RTL folder")
    parser.add_argument("--test", required=True)
    parser.add_argument("--out", required=True, help="folder of the two files")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    source = design["files"][0].rsplit("/rtl/", 1)[0]
    design["files"] = [path.replace(source, args.root, 1) for path in design["files"]]
    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if f"+test={args.test}" in run.split()]
    with open(f"{args.out}/design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    lines = []
    for line in open(args.config):
        if line.startswith("design = "):
            line = f'design = "{args.out}/design.json"\n'
        lines.append(line)
    with open(f"{args.out}/signoff.toml", "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
