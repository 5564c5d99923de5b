#!/usr/bin/env python3
"""Checks the router's logs: no overflow left by the last global route, no violation left by detailed routing."""

import argparse
import re
import sys
from pathlib import Path


def read(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"route check FAIL: no file {path}")
    return path.read_text()


def global_route(log):
    text = read(log)
    sections = re.split(r"^global_route\b.*$", text, flags=re.M)
    if len(sections) < 2:
        sys.exit(f"route check FAIL: no global_route call in {log}")
    last = sections[-1]
    overflow = re.findall(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", last)
    overflow += [(edges, tracks) for tracks, edges in re.findall(r"Overflow: (\d+) tracks on (\d+) gcell edges", last)]
    # An incremental route that leaves edges with more wires than tracks says only that
    overflow += [(edges, edges) for edges in re.findall(r"(\d+) gcell edges have more wires than free tracks", last)]
    left = [(int(edges), int(tracks)) for edges, tracks in overflow if int(tracks) > 0]
    if left:
        edges, tracks = left[-1]
        sys.exit(f"route check FAIL: the last global route leaves {tracks} tracks of overflow on {edges} gcell edges")
    print("route check: the last global route leaves no overflow")


def detailed_route(log, drc):
    text = read(log)
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts or "Complete detail routing" not in text:
        sys.exit(f"route check FAIL: {log} does not show a finished detailed route")
    if int(counts[-1]) != 0:
        sys.exit(f"route check FAIL: detailed routing left {counts[-1]} violations")
    markers = read(drc).count("violation type:")
    if markers:
        sys.exit(f"route check FAIL: {drc} lists {markers} violations")
    print(f"route check: detailed routing ends with 0 violations after {len(counts)} iterations")


parser = argparse.ArgumentParser()
parser.add_argument("--global-log")
parser.add_argument("--detail-log")
parser.add_argument("--drc")
args = parser.parse_args()
if args.global_log:
    global_route(args.global_log)
if args.detail_log:
    detailed_route(args.detail_log, args.drc)
