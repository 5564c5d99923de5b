#!/usr/bin/env python3
"""Run every bench run of the design under the gate harness, four at a time, and sum up the gate checks."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--binary", required=True)
parser.add_argument("--design", required=True, help="design.json whose bench plusargs are run")
parser.add_argument("--table", required=True, help="gate table the harness was built from")
parser.add_argument("--out", required=True)
parser.add_argument("--period-ns", default="9.259")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--only", nargs="*", help="run only these plusarg sets")
args = parser.parse_args()

repo = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
runs = json.load(open(args.design))["bench"]["plusargs"]
if args.only:
    runs = [run for run in runs if run in args.only]
gates = [gate["gate"] for gate in json.load(open(args.table))["gates"]]
os.makedirs(args.out, exist_ok=True)


def run_one(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(args.out, f"run.{name}.log")
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", os.path.abspath(args.binary),
               "+verilator+seed+1", *plusargs.split(), f"+period_ns={args.period_ns}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=repo, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return plusargs, name, log, code, time.time() - start


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run_one, runs))

failed = []
closed = {gate: {} for gate in gates}
lines = []
for plusargs, name, log, code, seconds in results:
    text = open(log, errors="replace").read()
    counts = {match[0]: (int(match[1]), int(match[2]), int(match[3]))
              for match in re.findall(r"^GATE CHECK (\S+) clock_edges (\d+) closed_edges (\d+) skipped (\d+)",
                                      text, re.M)}
    lockstep = re.search(r"^GATE LOCKSTEP edges (\d+)", text, re.M)
    reasons = []
    if code != 0:
        reasons.append(f"exit {code}")
    if "\nBENCH PASS" not in text:
        reasons.append("no BENCH PASS")
    errors = [line for line in text.splitlines()
              if line.startswith("%Error") or re.search(r"GATE (MISS|LOCKSTEP) [0-9.]+ ns", line)]
    if errors:
        reasons.append(f"{len(errors)} error lines, first: {errors[0].strip()}")
    missing = [gate for gate in gates if gate not in counts]
    if missing or not lockstep:
        reasons.append(f"no gate counts for {len(missing)} gates" if missing else "no lockstep count")
    for gate, (_, count, _) in counts.items():
        closed.setdefault(gate, {})[name] = count
    never = [gate for gate in gates if counts.get(gate, (0, 0, 0))[1] == 0]
    verdict = "PASS" if not reasons else "FAIL"
    if reasons:
        failed.append(name)
    lines.append(f"{verdict}  {name:28s} {seconds:6.1f} s  lockstep edges "
                 f"{lockstep.group(1) if lockstep else '-'}, gates never closed {len(never)}"
                 + (f"  ({'; '.join(reasons)})" if reasons else ""))

lines.append("")
names = [name for _, name, _, _, _ in results]
lines.append("Closed-gate edges checked per gate and run")
lines.append("gate " + " ".join(f"{index + 1:>8d}" for index in range(len(names))))
for gate in gates:
    row = [closed[gate].get(name) for name in names]
    lines.append(f"{gate} " + " ".join(f"{'-' if count is None else count:>8}" for count in row)
                 + ("   NEVER CLOSED" if not any(row) else ""))
lines.append("runs: " + ", ".join(f"{index + 1} {name}" for index, name in enumerate(names)))
lines.append("")
lines.append(f"{len(results) - len(failed)} of {len(results)} runs passed"
             + (f", failed: {' '.join(failed)}" if failed else ""))
summary = "\n".join(lines) + "\n"
open(os.path.join(args.out, "summary.txt"), "w").write(summary)
print(summary, end="")
sys.exit(1 if failed or not results else 0)
