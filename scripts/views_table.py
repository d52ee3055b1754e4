#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ['func', 'shift']
COLUMNS = ['mode', 'corner', 'kind', 'pin', 'related_pin', 'timing_type', 'table', 'load_pf', 'value_ns']
TABLES = ['cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint']


class Unreadable(Exception):
    pass


# VIEW FILES
def view_name(mode, corner):
    return f'karpathos_corr_{corner}' if mode == 'func' else f'karpathos_corr_{mode}_{corner}'


def view_files(folder):
    """Liberty and reference files by mode and corner, and every such file whose name fits no mode."""
    found = {}
    strays = []
    for path in sorted(Path(folder).glob('karpathos_corr_*')):
        if path.suffix not in ('.lib', '.slack'):
            continue
        stem = path.stem[len('karpathos_corr_'):]
        mode = 'shift' if stem.startswith('shift_') else 'func'
        corner = stem[len('shift_'):] if mode == 'shift' else stem
        if not re.fullmatch(r'(slow|typ|fast)_\w+', corner):
            strays.append(path.name)
            continue
        found.setdefault((mode, corner), {})[path.suffix[1:]] = path
    return found, strays


# LIBERTY
# The views are written by write_timing_model, one statement to a line, with one-dimensional tables indexed
# by the output load. Any other form stops the read, so that nothing in the file goes uncompared.
def liberty_statements(path):
    text = re.sub(r'/\*.*?\*/', '', Path(path).read_text(), flags=re.S).replace('\\\n', ' ')
    for number, line in enumerate(text.split('\n'), 1):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r'(\w+)\s*\((.*)\)\s*\{', line)
        if match:
            yield number, 'open', match.group(1), match.group(2).strip().strip('"')
            continue
        if line == '}':
            yield number, 'close', None, None
            continue
        match = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if match:
            yield number, 'complex', match.group(1), match.group(2).strip()
            continue
        # write_timing_model ends the cell's area without a semicolon
        match = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', line)
        if match:
            yield number, 'simple', match.group(1), match.group(2).strip().strip('"')
            continue
        raise Unreadable(f'{path}, line {number}: not understood: {line}')


def numbers(text, where):
    strings = re.findall(r'"([^"]*)"', text)
    if len(strings) != 1:
        raise Unreadable(f'{where}: {len(strings)} rows where one is expected')
    fields = [field.strip() for field in strings[0].split(',')]
    try:
        [float(field) for field in fields]
    except ValueError:
        raise Unreadable(f'{where}: not a number in "{strings[0]}"')
    return fields


def read_liberty(path):
    """Every port arc's tables, keyed by pin, related pin, timing type and table, as (load, value) strings."""
    arcs = {}
    templates = {}
    units = {}
    stack = []
    template = pin = timing = table = None
    cells = 0
    for number, kind, name, value in liberty_statements(path):
        where = f'{path}, line {number}'
        if kind == 'open':
            stack.append(name)
            if name == 'lu_table_template':
                template = templates.setdefault(value, {'variables': [], 'index': None})
            elif name == 'cell':
                cells += 1
                if value != 'karpathos_corr':
                    raise Unreadable(f'{where}: cell {value} where karpathos_corr is expected')
            elif name == 'pin':
                if 'cell' not in stack or 'timing' in stack:
                    raise Unreadable(f'{where}: pin outside the cell')
                pin = value
            elif name == 'timing':
                if pin is None:
                    raise Unreadable(f'{where}: timing outside a pin')
                timing = {'related_pin': '', 'timing_type': '', 'tables': {}}
            elif name in TABLES:
                if timing is None:
                    raise Unreadable(f'{where}: {name} outside a timing group')
                if value != 'scalar' and value not in templates:
                    raise Unreadable(f'{where}: template {value} is not defined')
                table = {'name': name, 'template': value, 'index': None, 'values': None}
            elif name not in ('library', 'bus', 'type'):
                raise Unreadable(f'{where}: group {name} not expected')
            continue

        if kind == 'close':
            if not stack:
                raise Unreadable(f'{where}: unbalanced brace')
            closed = stack.pop()
            if closed in TABLES:
                close_table(table, timing, templates, f'{path}, {table["name"]} of {pin}')
                table = None
            elif closed == 'timing':
                close_timing(timing, pin, arcs, path)
                timing = None
            elif closed == 'pin':
                pin = None
            elif closed == 'lu_table_template':
                template = None
            continue

        if table is not None:
            if kind == 'complex' and name == 'index_1':
                table['index'] = numbers(value, where)
            elif kind == 'complex' and name == 'values':
                table['values'] = numbers(value, where)
            else:
                raise Unreadable(f'{where}: {name} not expected in a table')
        elif template is not None:
            if kind == 'simple' and re.fullmatch(r'variable_\d', name):
                template['variables'].append(value)
            elif kind == 'complex' and name == 'index_1':
                template['index'] = numbers(value, where)
            else:
                raise Unreadable(f'{where}: {name} not expected in a table template')
        elif timing is not None:
            if kind == 'simple' and name in ('related_pin', 'timing_type'):
                timing[name] = value
            elif not (kind == 'simple' and name == 'timing_sense'):
                raise Unreadable(f'{where}: {name} not expected in a timing group')
        elif kind == 'simple' and name == 'time_unit':
            units['time'] = value
        elif kind == 'complex' and name == 'capacitive_load_unit':
            units['load'] = value.replace(' ', '')

    if stack:
        raise Unreadable(f'{path}: ends inside {stack[-1]}')
    if cells != 1:
        raise Unreadable(f'{path}: {cells} cells where one is expected')
    if units.get('time') != '1ns' or units.get('load') != '1,pF':
        raise Unreadable(f'{path}: units {units} where 1ns and 1,pF are expected')
    if not arcs:
        raise Unreadable(f'{path}: no port arcs')
    return arcs


def close_table(table, timing, templates, where):
    if table['values'] is None:
        raise Unreadable(f'{where}: no values')
    if table['template'] == 'scalar':
        if table['index'] is not None or len(table['values']) != 1:
            raise Unreadable(f'{where}: a scalar table with more than one value')
        points = [('', table['values'][0])]
    else:
        template = templates[table['template']]
        if template['variables'] != ['total_output_net_capacitance']:
            raise Unreadable(f'{where}: template indexed by {template["variables"]}')
        index = table['index'] or template['index']
        if index is None or len(index) != len(table['values']):
            raise Unreadable(f'{where}: {len(table["values"])} values against an index of {len(index or [])}')
        loads = [float(load) for load in index]
        if loads != sorted(loads) or len(set(loads)) != len(loads):
            raise Unreadable(f'{where}: index not increasing')
        points = list(zip(index, table['values']))
    if table['name'] in timing['tables']:
        raise Unreadable(f'{where}: table given twice')
    timing['tables'][table['name']] = points


def close_timing(timing, pin, arcs, path):
    if not timing['timing_type']:
        raise Unreadable(f'{path}: a timing group of {pin} without timing_type')
    if not timing['tables']:
        raise Unreadable(f'{path}: a timing group of {pin} without tables')
    for name, points in timing['tables'].items():
        key = (pin, timing['related_pin'], timing['timing_type'], name)
        if key in arcs:
            raise Unreadable(f'{path}: two {timing["timing_type"]} {name} tables of {pin} on "{timing["related_pin"]}"')
        arcs[key] = points


# REFERENCE ARRIVALS
# A .slack file is a Tcl list a line. Only the reference lines are read for the comparison, but every line
# must be of a known kind.
def read_references(path, corner):
    references = {}
    corners = []
    for number, line in enumerate(Path(path).read_text().split('\n'), 1):
        if not line.strip():
            continue
        kind = line.split()[0]
        if kind == 'corner':
            corners.append(line.split()[1:])
        elif kind == 'reference':
            match = re.fullmatch(r'reference (\{[^{}]*\}|\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)', line.strip())
            if not match:
                raise Unreadable(f'{path}, line {number}: not understood: {line}')
            register, clock, early, late = match.groups()
            if clock in references:
                raise Unreadable(f'{path}, line {number}: a second reference of {clock}')
            references[clock] = (register.strip('{}'), early, late)
        elif kind not in ('mean', 'port', 'block'):
            raise Unreadable(f'{path}, line {number}: not understood: {line}')
    if corners != [[corner]]:
        raise Unreadable(f'{path}: corner lines {corners} where one of {corner} is expected')
    if not references:
        raise Unreadable(f'{path}: no reference arrivals')
    return references


# TABLE ROWS
def view_rows(folder):
    found, strays = view_files(folder)
    if strays:
        raise Unreadable(f'views of no known mode or corner in {folder}: {", ".join(strays)}')
    corners = sorted({corner for mode, corner in found})
    if not corners:
        raise Unreadable(f'no views in {folder}')
    rows = []
    for mode in MODES:
        for corner in corners:
            files = found.get((mode, corner), {})
            for suffix in ('lib', 'slack'):
                if suffix not in files:
                    raise Unreadable(f'{view_name(mode, corner)}.{suffix} is missing from {folder}')
            for (pin, related, timing_type, table), points in read_liberty(files['lib']).items():
                for load, value in points:
                    rows.append([mode, corner, 'arc', pin, related, timing_type, table, load, value])
            for clock, (register, early, late) in sorted(read_references(files['slack'], corner).items()):
                rows.append([mode, corner, 'reference', clock, register, '', 'early', '', early])
                rows.append([mode, corner, 'reference', clock, register, '', 'late', '', late])
    return rows


def main():
    parser = argparse.ArgumentParser(description='Port arcs and reference arrivals of a set of views, as a CSV table.')
    parser.add_argument('views', help='views folder, e.g. build/route12/views')
    parser.add_argument('output', help='table to write')
    parser.add_argument('--run', required=True, help='run that made the views, e.g. "route-12 (release 2.1)"')
    arguments = parser.parse_args()
    try:
        rows = view_rows(arguments.views)
    except (Unreadable, OSError) as error:
        sys.exit(f'views_table: {error}')

    with open(arguments.output, 'w', newline='') as handle:
        handle.write(f'# generated by scripts/views_table.py from {arguments.views}, run {arguments.run}\n')
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    arcs = sum(1 for row in rows if row[2] == 'arc')
    print(f'views_table: {arcs} arc points and {len(rows) - arcs} reference arrivals of {arguments.views} '
          f'written to {arguments.output}')


if __name__ == '__main__':
    main()
