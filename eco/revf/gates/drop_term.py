#!/usr/bin/env python3
"""Drop one term of a clock gate's enable in a copied source: the reset term or the Nth load term becomes 1'b0."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("path")
parser.add_argument("--gate", help="gate instance name; the first fec_clock_gate of the file without it")
parser.add_argument("--term", required=True, help="'reset', or the number of a load term counted from 1")
args = parser.parse_args()

text = open(args.path).read()
instances = re.findall(r"\bfec_clock_gate\s+(\w+)\s*\((.*?)\);", text, re.S)
if not instances:
    sys.exit(f"{args.path}: no fec_clock_gate instance")
chosen = [body for name, body in instances if args.gate in (None, name)]
if not chosen:
    sys.exit(f"{args.path}: no gate {args.gate}")
enable = re.search(r"\.enable\s*\(\s*(\w+)\s*\)", chosen[0])
if not enable:
    sys.exit(f"{args.path}: the gate's enable is not a plain net")
assign = list(re.finditer(r"assign\s+" + enable.group(1) + r"\s*=\s*(.*?);", text, re.S))
if len(assign) != 1:
    sys.exit(f"{args.path}: {len(assign)} assignments of {enable.group(1)}, 1 expected")

# Split at || outside parentheses
expression = assign[0].group(1)
terms, depth, start = [], 0, 0
for index, char in enumerate(expression):
    depth += char == "("
    depth -= char == ")"
    if depth == 0 and expression.startswith("||", index):
        terms.append(expression[start:index])
        start = index + 2
terms.append(expression[start:])

reset = [index for index, term in enumerate(terms) if re.fullmatch(r"\s*!\s*rst_n\s*", term)]
loads = [index for index in range(len(terms)) if index not in reset]
if len(reset) != 1:
    sys.exit(f"{args.path}: {enable.group(1)} has {len(reset)} reset terms, 1 expected")
if args.term == "reset":
    target = reset[0]
else:
    number = int(args.term)
    if not 1 <= number <= len(loads):
        sys.exit(f"{args.path}: {enable.group(1)} has {len(loads)} load terms")
    target = loads[number - 1]

dropped = terms[target].strip()
padding = re.match(r"\s*", terms[target]).group(0)
terms[target] = padding + "1'b0" + (" " if terms[target].endswith(" ") else "")
mutated = "||".join(terms)
start, end = assign[0].span(1)
with open(args.path, "w") as handle:
    handle.write(text[:start] + mutated + text[end:])
print(f"{args.path}: {enable.group(1)} without '{' '.join(dropped.split())}'")
