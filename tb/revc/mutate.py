#!/usr/bin/env python3
"""Replace one exact text in a copied source, and stop if it is not there exactly once."""

import sys

path, old, new = sys.argv[1:4]
with open(path) as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times, 1 expected")
with open(path, "w") as handle:
    handle.write(text.replace(old, new))
