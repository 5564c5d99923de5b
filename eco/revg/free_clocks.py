#!/usr/bin/env python3
# Lets every clock of a flattened design tick at will: each flip-flop moves onto one free-running clock and
# loads only when the tick input of its old clock net is high. The model holds every behaviour of any clock
# gating and any ratio between clk and pclk, so an invariant proved on it holds on the design.
import json
import sys

path, out = sys.argv[1:3]
design = json.load(open(path))
top = [name for name, module in design['modules'].items() if module.get('attributes', {}).get('top')][0]
module = design['modules'][top]

used = [bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int)]
next_bit = max(used) + 1


def new_input(name):
    global next_bit
    bit = next_bit
    next_bit += 1
    module['ports'][name] = {'direction': 'input', 'bits': [bit]}
    module['netnames'][name] = {'hide_name': 0, 'bits': [bit], 'attributes': {}}
    return bit


enabled = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe'}
global_clock = new_input('proof_clock')
ticks = {}
moved = 0
for name, cell in module['cells'].items():
    if cell['type'] in enabled:
        clock = (str(cell['connections']['CLK'][0]), cell['parameters']['CLK_POLARITY'])
        if clock not in ticks:
            ticks[clock] = new_input(f'proof_tick_{len(ticks)}')
        cell['type'] = enabled[cell['type']]
        cell['connections']['CLK'] = [global_clock]
        cell['parameters']['CLK_POLARITY'] = '1'
        cell['connections']['EN'] = [ticks[clock]]
        cell['port_directions']['EN'] = 'input'
        cell['parameters']['EN_POLARITY'] = '1'
        moved += 1
    elif cell['type'].startswith('$') and ('CLK' in cell['connections'] or 'EN' in cell['connections']):
        sys.exit(f'{name}: unhandled storage cell {cell["type"]}')

if not moved:
    sys.exit('no flip-flop found')
print(f'{moved} flip-flops on {len(ticks)} clock nets, each net with a free tick')
json.dump(design, open(out, 'w'))
