#!/usr/bin/env python3
# A copy of a Liberty view with the clock-to-output arc of one pin made later by a fixed amount
import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split('\n')

start = [number for number, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{']
if len(start) != 1:
    sys.exit(f'liberty_optimistic: {len(start)} pins named {pin} in {source}')
depth = 0
table = None
changed = 0
for number in range(start[0], len(lines)):
    line = lines[number]
    match = re.match(r'\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(', line)
    if match:
        table = match.group(1)
    if table in ('cell_rise', 'cell_fall') and line.strip().startswith('values('):
        values = [float(value) + shift for value in re.search(r'"([^"]*)"', line).group(1).split(',')]
        lines[number] = re.sub(r'"[^"]*"', '"' + ','.join(f'{value:.5f}' for value in values) + '"', line)
        changed += 1
    depth += line.count('{') - line.count('}')
    if depth == 0:
        break
if changed != 2:
    sys.exit(f'liberty_optimistic: {changed} delay tables of {pin} changed, 2 expected')
open(target, 'w').write('\n'.join(lines))
print(f'liberty_optimistic: clock-to-output delay of {pin} moved by {shift:+.3f} ns in {target}')
