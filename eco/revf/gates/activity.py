#!/usr/bin/env python3
"""Enable mutants of the sign-off mutant check, applied to a source copy and judged on their bench run."""

import argparse
import re
import sys

# Each mutant: file, exact text and its replacement, the instance whose assertion must fail and that assertion
MUTANTS = {
    "19": {
        "file": "fec_sram_1p_1024x64.sv",
        "old": "read_q <= men && !wen;",
        "new": "read_q <= !wen;",
        "instance": "u_sched0",
        "assertion": "!$past(men && !wen) |-> !capture_clk_en);",
    },
    # The sign-off's mutant sets searching on every edge out of reset: a last assignment in the reset's else
    "21": {
        "file": "fec_tuple_gray.sv",
        "old": ["    end else if (start) begin\n",
                "        count <= count + 11'd2;\n      end\n    end\n  end\n"],
        "new": ["    end else begin\n    if (start) begin\n",
                "        count <= count + 11'd2;\n      end\n    end\n    searching <= 1'b1;\n    end\n  end\n"],
        "instance": "u_tuple.u_gray",
        "assertion": "(valid && !start && !next) |-> !gray_clk_en);",
    },
    "100": {
        "file": "fec_sram_1p_256x64.sv",
        "old": ".A_REN       (men && !wen),",
        "new": ".A_REN       (1'b1),",
        "instance": "u_rng",
        "assertion": "!$past(men && !wen) |-> $stable(dout));",
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["apply", "judge"])
parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
parser.add_argument("--root", required=True, help="source copy with rtl/")
parser.add_argument("--log", help="bench run log, for judge")
args = parser.parse_args()

mutant = MUTANTS[args.mutant]
path = f"{args.root}/rtl/{mutant['file']}"
text = open(path).read()

if args.action == "apply":
    olds, news = mutant["old"], mutant["new"]
    if isinstance(olds, str):
        olds, news = [olds], [news]
    for old, new in zip(olds, news):
        if text.count(old) != 1:
            sys.exit(f"{path}: '{' '.join(old.split())}' of mutant {args.mutant} found {text.count(old)} times, "
                     f"1 expected")
        text = text.replace(old, new)
        print(f"mutant {args.mutant}: {path}: '{' '.join(old.split())}' became '{' '.join(new.split())}'")
    open(path, "w").write(text)
    sys.exit(0)

# The assertion's line in the copy, then a failure of exactly that assertion in exactly that instance
lines = [number for number, line in enumerate(text.split("\n"), 1)
         if line.strip().startswith("assert property") and line.rstrip().endswith(mutant["assertion"])]
if len(lines) != 1:
    sys.exit(f"{path}: {len(lines)} assertions ending in '{mutant['assertion']}', 1 expected")
pattern = re.compile(rf"{re.escape(mutant['file'])}:{lines[0]}: Assertion failed in "
                     rf"\S*\bbench\.dut\.{re.escape(mutant['instance'])}:")
log = open(args.log, errors="replace").read()
caught = [line for line in log.splitlines() if pattern.search(line)]
if not caught:
    other = [line for line in log.splitlines() if "Assertion failed" in line or "GATE MISS" in line]
    sys.exit(f"mutant {args.mutant}: no failure of {mutant['file']}:{lines[0]} in {mutant['instance']}"
             + (f", first failure: {other[0].strip()}" if other else ""))
print(f"mutant {args.mutant}: caught, {caught[0].strip()}")
