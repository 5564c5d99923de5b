#!/usr/bin/env python3
# Lists the clock gates of a flattened design as GATED:ENABLE pairs for tb/proofs/to_enable.py
import json
import sys

path, out, free = sys.argv[1:4]
design = json.load(open(path))
top = [name for name, module in design['modules'].items() if module.get('attributes', {}).get('top')][0]
module = design['modules'][top]
nets = module['netnames']

def bits(name):
    return nets[name]['bits']

free_bit = bits(free)[0]

# Instances of fec_clock_gate, found by its port names
gates = {}
for name in nets:
    if name.endswith('.gated_clk'):
        prefix = name[:-len('.gated_clk')]
        if all(f'{prefix}.{port}' in nets for port in ('clk', 'enable', 'test_enable')):
            gates[prefix] = name

# The test enable must be tied low, because to_enable.py moves a flip-flop with the gate's enable alone
for prefix in gates:
    if bits(f'{prefix}.test_enable') != ['0']:
        sys.exit(f'{prefix}: test_enable is not tied low')

by_output = {bits(name)[0]: prefix for prefix, name in gates.items()}
next_bit = 1 + max(bit for net in nets.values() for bit in net['bits'] if isinstance(bit, int))

# A gate below another gate passes an edge only when both enables are high
chained = {}

def enable(prefix, depth=0):
    global next_bit
    if prefix in chained:
        return chained[prefix]
    if depth > len(gates):
        sys.exit(f'{prefix}: clock gates in a loop')
    own = f'{prefix}.enable'
    clock = bits(f'{prefix}.clk')[0]
    if clock == free_bit:
        chained[prefix] = own
        return own
    if clock not in by_output:
        sys.exit(f'{prefix}: clock is neither {free} nor a gated clock')
    upper = enable(by_output[clock], depth + 1)
    name = f'{prefix}.chained_enable'
    nets[name] = {'hide_name': 0, 'bits': [next_bit], 'attributes': {}}
    width = {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': '1', 'B_WIDTH': '1', 'Y_WIDTH': '1'}
    module['cells'][f'$equiv_chain${prefix}'] = {
        'hide_name': 1, 'type': '$and', 'parameters': width, 'attributes': {},
        'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
        'connections': {'A': bits(own), 'B': bits(upper), 'Y': [next_bit]}}
    next_bit += 1
    chained[prefix] = name
    return name

pairs = [f'{gates[prefix]}:{enable(prefix)}' for prefix in sorted(gates)]
json.dump(design, open(out, 'w'))
cascaded = sum(1 for name in chained.values() if name.endswith('.chained_enable'))
print(f'{len(pairs)} clock gates, {cascaded} of them below another', file=sys.stderr)
print(' '.join(pairs))
