#!/usr/bin/env python3
# A copy of the Liberty and reference files of a views folder with one arc or one reference arrival moved
import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('view', help='e.g. karpathos_corr_slow_1p08V_125C')
kinds = parser.add_subparsers(dest='kind', required=True)
arc = kinds.add_parser('arc')
arc.add_argument('pin')
arc.add_argument('related', help='related pin, or - for a clock tree path')
arc.add_argument('timing_type')
arc.add_argument('shift', type=float)
reference = kinds.add_parser('reference')
reference.add_argument('clock')
reference.add_argument('side', choices=['early', 'late'])
reference.add_argument('shift', type=float)
arguments = parser.parse_args()

source, target = Path(arguments.source), Path(arguments.target)
if source.resolve() == target.resolve():
    sys.exit('views_shifted: the copy must not replace its source')
target.mkdir(parents=True, exist_ok=True)
copied = [shutil.copy(path, target) for path in sorted(source.glob('karpathos_corr*')) if path.suffix in ('.lib', '.slack')]
if not copied:
    sys.exit(f'views_shifted: no views in {source}')

# ARC
# The delay or constraint tables of the one timing group are moved. Its transition tables stay.
if arguments.kind == 'arc':
    path = target / f'{arguments.view}.lib'
    lines = path.read_text().split('\n')
    related = '' if arguments.related == '-' else arguments.related
    changed = 0
    depth = 0
    pin = group = table = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if line.strip() == 'timing() {':
            group = {'related': '', 'type': '', 'tables': [], 'depth': depth}
        elif group is not None:
            match = re.search(r'related_pin : "([^"]+)"', line)
            if match:
                group['related'] = match.group(1)
            match = re.search(r'timing_type : (\w+);', line)
            if match:
                group['type'] = match.group(1)
            match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(', line)
            if match:
                table = match.group(1)
            if line.strip().startswith('values(') and 'transition' not in table:
                group['tables'].append(number)
        depth += line.count('{') - line.count('}')
        if group is not None and depth == group['depth']:
            if pin == arguments.pin and group['related'] == related and group['type'] == arguments.timing_type:
                for row in group['tables']:
                    values = re.search(r'"([^"]*)"', lines[row]).group(1).split(',')
                    moved = ','.join(f'{float(value) + arguments.shift:.5f}' for value in values)
                    lines[row] = re.sub(r'"[^"]*"', f'"{moved}"', lines[row])
                    changed += 1
            group = None
    if not changed:
        sys.exit(f'views_shifted: no {arguments.timing_type} arc of {arguments.pin} on "{related}" in {path}')
    path.write_text('\n'.join(lines))
    print(f'views_shifted: {changed} tables of the {arguments.timing_type} arc of {arguments.pin} moved by '
          f'{arguments.shift:+.3f} ns in {path}')

# REFERENCE ARRIVAL
else:
    path = target / f'{arguments.view}.slack'
    lines = path.read_text().split('\n')
    changed = 0
    for number, line in enumerate(lines):
        match = re.fullmatch(r'(reference (?:\{[^{}]*\}|\S+) (\S+)) (\S+) (\S+)', line)
        if match and match.group(2) == arguments.clock:
            head, _, early, late = match.groups()
            if arguments.side == 'early':
                early = f'{float(early) + arguments.shift:.4f}'
            else:
                late = f'{float(late) + arguments.shift:.4f}'
            lines[number] = f'{head} {early} {late}'
            changed += 1
    if changed != 1:
        sys.exit(f'views_shifted: {changed} reference lines of {arguments.clock} in {path}, 1 expected')
    path.write_text('\n'.join(lines))
    print(f'views_shifted: {arguments.side} reference arrival of {arguments.clock} moved by {arguments.shift:+.3f} ns '
          f'in {path}')
