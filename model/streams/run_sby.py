#!/usr/bin/env python3
# Runs one SymbiYosys task and checks its verdict against the expected one
import re
import subprocess
import sys
import time

if len(sys.argv) != 6 or not re.match(r'^(holds|covered|fails:\w+(\|\w+)*)$', sys.argv[4]):
    sys.exit('usage: run_sby.py FOLDER SBY_FILE TASK holds|covered|fails:ASSERTION[|ASSERTION...] LABEL')
folder, sby_file, task, expect, label = sys.argv[1:6]
log_path = f'{folder}/{task}.log'

# The .sby file sets the engine's time-out; this one only catches a run that hangs
start = time.time()
with open(log_path, 'w') as log:
    try:
        subprocess.run(['sby', '-f', sby_file, task], cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        pass
seconds = time.time() - start

text = open(log_path, errors='replace').read()
done = re.findall(r'DONE \((\w+), rc=\d+\)', text)
status = done[-1] if done else None
failed = sorted(set(re.findall(r'failed assertion \S+?\.(\w+) at ', text)))
unreached = 'unreached cover statements' in text

# Only PASS, or FAIL with the expected assertion, counts. A time-out, an error or an undecided engine fails
# the step even where a failure is expected.
if status is None:
    outcome = 'no verdict'
elif status == 'PASS':
    outcome = 'every cover reached' if expect == 'covered' else 'proved'
elif status == 'FAIL' and failed:
    outcome = 'fails on ' + ', '.join(failed)
elif status == 'FAIL' and unreached:
    outcome = 'covers not reached'
else:
    outcome = status.lower()

if expect in ('holds', 'covered'):
    passed = status == 'PASS'
    claim = 'must hold' if expect == 'holds' else 'must be reached'
else:
    names = expect.split(':')[1].split('|')
    passed = status == 'FAIL' and any(name in failed for name in names)
    claim = f'must fail on {" or ".join(names)}'

print(f'{"PASS" if passed else "FAIL"}  {label} ({claim}, {seconds:.0f} s): {outcome}')
sys.exit(0 if passed else 1)
