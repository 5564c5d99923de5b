#!/usr/bin/env python3
# Revision F's gate table on a copy whose banks are the 256x32 macro
import argparse
import os
import shutil
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "eco", "revf", "gates"))
import gate_table  # noqa: E402

parser = argparse.ArgumentParser(add_help=False)
parser.add_argument("--library", required=True)
args, rest = parser.parse_known_args()

# gate_table.py reads the black boxes and the clock gate model from REPO/tb/proofs, so it is pointed at a folder
# that holds both with the 256x32 macro added
library = os.path.abspath(args.library)
os.makedirs(os.path.join(library, "tb", "proofs"), exist_ok=True)
with open(os.path.join(library, "tb", "proofs", "macros.sv"), "w") as handle:
    for name in ("tb/proofs/macros.sv", "eco/revg/bank_macro.sv"):
        handle.write(open(os.path.join(REPO, name)).read() + "\n")
shutil.copy(os.path.join(REPO, "tb", "proofs", "icg.sv"), os.path.join(library, "tb", "proofs", "icg.sv"))
gate_table.REPO = library

sys.argv = [sys.argv[0]] + rest
gate_table.main()
