#!/usr/bin/env python3
# Checks that revision G's patch and copy change only the bank wrapper and the ID lines
import argparse
import difflib
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

WRAPPER = 'rtl/fec_sram_2p_1024x32.sv'
ID_FILES = ['rtl/fec_apb_regs.sv', 'tb/tonlesap_fec_tb.sv', 'tb/eco3_tests.svh', 'tb/eco4_tests.svh']
ID_LINE = r"\s*localparam logic \[31:0\] (\w*ID\w*)\s*= 32'h5246_0{}00;"
OLD_ID = re.compile(ID_LINE.format(4))
NEW_ID = re.compile(ID_LINE.format(5))

parser = argparse.ArgumentParser()
parser.add_argument('--patch', required=True)
parser.add_argument('--revf', required=True, help='revision F source copy')
parser.add_argument('--revg', required=True, help='revision G source copy')
parser.add_argument('--work', required=True)
args = parser.parse_args()

problems = []


def id_pairs(removed, added, where):
    """Removed and added lines must pair up as one ID constant going from 0x5246_0400 to 0x5246_0500."""
    old = [OLD_ID.fullmatch(line) for line in removed]
    new = [NEW_ID.fullmatch(line) for line in added]
    if len(removed) != len(added) or not all(old) or not all(new) \
            or [match.group(1) for match in old] != [match.group(1) for match in new]:
        problems.append(f'{where}: changes other than an ID line: '
                        + ' | '.join([f'-{line.strip()}' for line in removed]
                                     + [f'+{line.strip()}' for line in added]))
        return 0
    return len(removed)


# The patch: its files, and in every file but the wrapper only ID lines
hunks = {}
current = None
for line in open(args.patch).read().splitlines():
    if line.startswith('+++ '):
        name = line[4:].split('\t')[0]
        current = name[2:] if name.startswith('b/') else name
        hunks.setdefault(current, [])
    elif line.startswith('--- ') or current is None:
        continue
    elif line.startswith('@@'):
        hunks[current].append(([], []))
    elif line.startswith('-') and hunks[current]:
        hunks[current][-1][0].append(line[1:])
    elif line.startswith('+') and hunks[current]:
        hunks[current][-1][1].append(line[1:])
if not hunks:
    problems.append(f'{args.patch}: no file in the patch')
for name, file_hunks in sorted(hunks.items()):
    if name == WRAPPER:
        changed = sum(len(removed) + len(added) for removed, added in file_hunks)
        print(f'patch  {name}: {len(file_hunks)} hunks, {changed} lines')
    elif name in ID_FILES:
        count = sum(id_pairs(removed, added, f'{args.patch} {name}') for removed, added in file_hunks)
        print(f'patch  {name}: {count} ID line{"s" if count != 1 else ""}')
    else:
        problems.append(f'{args.patch}: changes {name}, which revision G must leave alone')
for name in [WRAPPER, 'rtl/fec_apb_regs.sv']:
    if name not in hunks:
        problems.append(f'{args.patch}: does not change {name}')


# The copy: the patch applied to revision F's copy must give revision G's copy
work = os.path.abspath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
for folder in ('rtl', 'tb'):
    shutil.copytree(os.path.join(args.revf, folder), os.path.join(work, folder))
applied = subprocess.run(['patch', '-p1', '--fuzz=0', '--forward', '--batch', '--no-backup-if-mismatch', '-d', work,
                          '-i', os.path.abspath(args.patch)], capture_output=True, text=True)
if applied.returncode != 0:
    problems.append(f'{args.patch} does not apply to {args.revf}: {applied.stdout.strip()}')


def files(root):
    listing = set()
    for folder in ('rtl', 'tb'):
        for directory, _, names in os.walk(os.path.join(root, folder)):
            listing.update(os.path.relpath(os.path.join(directory, name), root) for name in names)
    return listing


revf_files, revg_files = files(args.revf), files(args.revg)
for name in sorted(revf_files ^ revg_files):
    problems.append(f'{name} is only in {args.revf if name in revf_files else args.revg}')
if applied.returncode == 0:
    for name in sorted(files(work) & revg_files):
        if not filecmp.cmp(os.path.join(work, name), os.path.join(args.revg, name), shallow=False):
            problems.append(f'{args.revg}/{name} is not {args.revf}/{name} with the patch')

same = 0
for name in sorted(revf_files & revg_files):
    old = open(os.path.join(args.revf, name), errors='replace').read().splitlines()
    new = open(os.path.join(args.revg, name), errors='replace').read().splitlines()
    if old == new:
        same += 1
        if name in ID_FILES:
            problems.append(f'{args.revg}/{name} keeps the ID of revision F')
        continue
    if name == WRAPPER:
        if not re.search(r'^module fec_sram_2p_1024x32 \(', '\n'.join(new), re.M):
            problems.append(f'{args.revg}/{name} does not keep the module name fec_sram_2p_1024x32')
        print(f'copy   {name}: differs, {len(old)} lines in revision F and {len(new)} in revision G')
        continue
    removed, added = [], []
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(None, old, new,
                                                                               autojunk=False).get_opcodes():
        if tag != 'equal':
            removed += old[old_start:old_end]
            added += new[new_start:new_end]
    if name not in ID_FILES:
        problems.append(f'{args.revg}/{name} differs from revision F in {len(removed)} removed and {len(added)} '
                        f'added lines, first: {(removed or added)[0].strip()}')
        continue
    count = id_pairs(removed, added, f'{args.revg}/{name}')
    names = [OLD_ID.fullmatch(line).group(1) for line in removed] if count else []
    if name == 'rtl/fec_apb_regs.sv' and count and names != ['ID_VALUE']:
        problems.append(f'{args.revg}/{name}: only ID_VALUE may change')
    print(f'copy   {name}: {count} ID line{"s differ" if count != 1 else " differs"}')
print(f'copy   {same} of {len(revg_files)} files identical to revision F')

# design.json names the copy's own files, the 256x32 bank macro and revision G's flow configuration
revf_design = json.load(open(os.path.join(args.revf, 'design.json')))
revg_design = json.load(open(os.path.join(args.revg, 'design.json')))
text = json.dumps(revg_design, sort_keys=True).replace(os.path.normpath(args.revg), os.path.normpath(args.revf))
text = text.replace('RM_IHPSG13_2P_256x32_c2_bm_bist', 'RM_IHPSG13_2P_1024x32_c2_bm_bist')
text = text.replace('flow/config_revg.mk', 'flow/config_revf.mk')
if json.loads(text) != revf_design:
    problems.append(f'{args.revg}/design.json differs from revision F in more than its paths, bank macro and '
                    f'flow configuration')
else:
    print('copy   design.json: differs only in its paths, the bank macro and the flow configuration')

for problem in problems:
    print(f'PROBLEM {problem}')
print(f'revg-patch-files: {"FAIL, " + str(len(problems)) + " problems" if problems else "PASS"}')
sys.exit(1 if problems else 0)
