#!/usr/bin/env python3
# Writes a black box with the port list of every module in the given sources
import re
import sys

out, sources = sys.argv[1], sys.argv[2:]
stubs = []
for path in sources:
    text = re.sub(r'//[^\n]*', '', open(path).read())
    for header in re.finditer(r'^\s*module\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\);', text, re.M | re.S):
        name, parameters, ports = header.groups()
        stubs.append(f'(* blackbox *)\nmodule {name} {parameters or ""}(\n{ports.strip()}\n);\nendmodule\n')
        print(f'{path}: {name} is a black box')
if not stubs:
    sys.exit('no module found')
open(out, 'w').write('\n'.join(stubs))
