#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']

# A model may read up to 5 ps more slack than sign-off at a port before the arc counts as optimistic. The
# clock-to-output tables are interpolated between index points 22 and 26 fF apart at the 10 and 50 fF port
# loads, and the pin drivers' difference is folded into the arcs as a mean over each clock's registers.
TOLERANCE = 0.005


class Failed(Exception):
    pass


# LIBERTY
def liberty_pins(path):
    """Pin names and directions of the one cell in a write_timing_model Liberty."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise Failed(f'no pins read from {path}')
    return pins


def top_netlist(pins, path):
    buses = {}
    for name, direction in pins.items():
        # write_timing_model lists the supplies as plain inputs, and the abstract LEF as supply pins
        if name in ('VDD', 'VSS'):
            continue
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])
        if index is not None:
            buses[base][1].append(index)
    lines = [f'module karpathos_top ({", ".join(buses)});']
    for base, (direction, indices) in buses.items():
        width = f' [{max(indices)}:{min(indices)}]' if indices else ''
        lines.append(f'  {direction}{width} {base};')
    connections = ',\n'.join(f'    .{base}({base})' for base in buses)
    lines += [f'  karpathos_corr u_block (\n{connections}\n  );', 'endmodule', '']
    Path(path).write_text('\n'.join(lines))


# CONSTRAINTS AT THE TOP
# The budgets of the hand-off SDC count from a register inside the block. Each is moved to the block's pin
# by the clock arrival that sign-off reads at its own reference register, the late arrival for a -max
# delay and the early one for a -min delay, as sign-off itself reads them. The derates stay: the model's
# clock-to-output arcs are nominal and take them like any cell, and its setup and hold constraints carry
# the block's derates already.
def top_constraints(handoff, references, path):
    text = Path(handoff).read_text().replace('\\\n', ' ')
    adapted = []
    pattern = re.compile(r'^(set_(?:input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*) '
                         r'-reference_pin \[get_pins \{[^}]+\}\] (.*)$')
    for line in text.split('\n'):
        if re.match(r'^current_design ', line):
            continue
        match = pattern.match(line)
        if match:
            command, value, head, clock, tail = match.groups()
            if clock not in references:
                raise Failed(f'sign-off has no reference register for {clock}')
            early, late = references[clock]
            is_input = command == 'set_input_delay'
            arrival = late if ' -max ' in f' {head} {tail} ' else early
            value = float(value) + arrival if is_input else float(value) - arrival
            line = f'{command} {value:.6f} {head} {tail}'
        elif '-reference_pin' in line:
            raise Failed(f'constraint not understood: {line}')
        adapted.append(line)
    Path(path).write_text('\n'.join(adapted))


# TIMING RUNS
def run_step(step, corner, work, environment, threads):
    figures = work / f'{step}_{corner}.tsv'
    log = work / f'{step}_{corner}.log'
    env = dict(os.environ, **environment, LIBERTY_STEP=step, LIBERTY_CORNER=corner, LIBERTY_FIGURES=str(figures))
    command = ['openroad', '-exit', '-no_splash', '-no_init', '-threads', str(threads),
               str(PROJECT / 'scripts' / 'check_liberty.tcl')]
    with open(log, 'w') as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        raise Failed(f'{step} run at {corner} ended with status {status} (see {log})')
    return figures


def read_figures(path, step):
    arcs = {}
    ends = {}
    references = {}
    errors = []
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            if kind == 'arc':
                port, direction, check, edge, clock, slack, end, start = fields[1:]
                slack = float(slack)
                pair = (port, end, 'max' if check == 'setup' else 'min')
                ends[pair] = min(slack, ends.get(pair, slack))
                if clock == 'unclocked':
                    continue
                key = (port, direction, check, edge, clock)
                if key not in arcs or slack < arcs[key][0]:
                    arcs[key] = (slack, end, start)
            elif kind == 'reference':
                clock, pin, early, late = fields[1:]
                references[clock] = (float(early), float(late), pin)
            elif kind == 'error':
                errors.append(fields[1])
            elif kind == 'end':
                finished = True
            elif kind not in ('corner', 'worst', 'ports'):
                raise Failed(f'line not understood in {path}: {line.strip()}')
    if not finished:
        raise Failed(f'{path} ends early')
    if not arcs:
        raise Failed(f'no port arcs in {path}')
    if errors:
        raise Failed(f'{step} run: ' + '; '.join(errors))
    return arcs, ends, references


# SIGN-OFF'S OWN FIGURES
# The sign-off session must give the figures that sign-off itself reports: the same reference registers,
# and at every endpoint whose worst path in sign-off's report starts or ends at a port, the same slack.
def agree_with_signoff(folder, corner, ends, references):
    facts = Path(folder) / corner / 'sta.tsv'
    if not facts.exists():
        raise Failed(f'sign-off report {facts} is missing')
    problems = []
    compared = 0
    named = {}
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference':
                named[fields[1]] = fields[2]
            if fields[0] != 'slack':
                continue
            side, role, at_port, slack, end, start = fields[1:7]
            pair = (end if at_port == '1' else start, end, side)
            if pair not in ends:
                if at_port == '1' or '/' not in start:
                    problems.append(f'sign-off times {start} to {end} ({role}), this run does not')
                continue
            if abs(ends[pair] - float(slack)) > 0.001:
                problems.append(f'{start} to {end} ({role}): {ends[pair]:.4f} ns here, {float(slack):.4f} ns in sign-off')
            compared += 1
    for clock, pin in named.items():
        if clock not in references or references[clock][2] != pin:
            problems.append(f'{clock}: budgets count from {pin} in sign-off')
    if not compared:
        raise Failed(f'no port path of {facts} found in the sign-off session')
    return compared, problems


# COMPARISON
def compare(signoff, model, tolerance):
    rows = []
    for key in sorted(set(signoff) | set(model)):
        port, direction, check, edge, clock = key
        if key not in model:
            rows.append(('missing', key, signoff[key][0], None))
        elif key not in signoff:
            rows.append(('extra', key, None, model[key][0]))
        else:
            difference = model[key][0] - signoff[key][0]
            rows.append(('optimistic' if difference > tolerance else 'ok', key, signoff[key][0], model[key][0]))
    return rows


def main():
    parser = argparse.ArgumentParser(description='Liberty views against sign-off at every port arc')
    parser.add_argument('--views', default='build/views')
    parser.add_argument('--odb', required=True)
    parser.add_argument('--parasitics', required=True, help='folder of sign-off parasitics, CORNER.spef')
    parser.add_argument('--signoff-timing', required=True, help="sign-off's timing folder of the mode")
    parser.add_argument('--work', required=True)
    parser.add_argument('--corners', nargs='+', default=CORNERS)
    parser.add_argument('--mode', default='func', choices=['func', 'shift'])
    parser.add_argument('--lib', action='append', default=[], help='CORNER=PATH, a Liberty in place of the view')
    parser.add_argument('--reuse', action='store_true', help="reuse this work folder's sign-off figures")
    parser.add_argument('--threads', type=int, default=2)
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(item.split('=', 1) for item in args.lib)
    failures = 0
    summary = []
    try:
        handoff = views / f'karpathos_corr_{args.mode}.sdc'
        if not handoff.exists():
            raise Failed(f'hand-off constraints {handoff} are missing')
        for corner in args.corners:
            name = f'karpathos_corr_{corner}' if args.mode == 'func' else f'karpathos_corr_{args.mode}_{corner}'
            model_lib = Path(replaced.get(corner, views / f'{name}.lib'))
            if not model_lib.exists():
                raise Failed(f'Liberty view {model_lib} is missing')
            spef = Path(args.parasitics) / f'{corner}.spef'
            if not spef.exists():
                raise Failed(f'sign-off parasitics {spef} are missing')

            figures = work / f'signoff_{corner}.tsv'
            if not (args.reuse and figures.exists()):
                figures = run_step('signoff', corner, work, {
                    'LIBERTY_ODB': str(Path(args.odb).resolve()), 'LIBERTY_SPEF': str(spef.resolve()),
                    'LIBERTY_SDC': str(PROJECT / 'constraints' / f'{args.mode}.sdc')}, args.threads)
            signoff, ends, references = read_figures(figures, 'signoff')
            compared, problems = agree_with_signoff(args.signoff_timing, corner, ends, references)
            for problem in problems:
                print(f'FAIL {corner}: sign-off session differs from sign-off: {problem}')
            failures += len(problems)

            netlist = work / 'karpathos_top.v'
            top_netlist(liberty_pins(model_lib), netlist)
            top_sdc = work / f'karpathos_top_{corner}.sdc'
            top_constraints(handoff, {clock: value[:2] for clock, value in references.items()}, top_sdc)
            figures = run_step('model', corner, work, {
                'LIBERTY_LIB': str(model_lib.resolve()), 'LIBERTY_LEF': str((views / 'karpathos_corr.lef').resolve()),
                'LIBERTY_TOP': str(netlist.resolve()), 'LIBERTY_SDC': str(top_sdc.resolve())},
                args.threads)
            model, _, _ = read_figures(figures, 'model')

            rows = compare(signoff, model, TOLERANCE)
            with open(work / f'arcs_{corner}.txt', 'w') as table:
                table.write(f'{"port":22} {"check":6} {"edge":5} {"clock":9} {"signoff":>9} {"model":>9} {"model-so":>9}  result\n')
                for result, (port, direction, check, edge, clock), so, mo in rows:
                    text_so = '' if so is None else f'{so:9.4f}'
                    text_mo = '' if mo is None else f'{mo:9.4f}'
                    text_diff = '' if so is None or mo is None else f'{mo - so:+9.4f}'
                    table.write(f'{port:22} {check:6} {edge:5} {clock:9} {text_so:>9} {text_mo:>9} {text_diff:>9}  {result}\n')
            bad = [row for row in rows if row[0] in ('optimistic', 'missing')]
            for result, (port, direction, check, edge, clock), so, mo in bad:
                if result == 'missing':
                    print(f'FAIL {corner}: missing arc: {port} {check} {edge} on {clock}, {so:.4f} ns in sign-off')
                else:
                    print(f'FAIL {corner}: optimistic arc: {port} {check} {edge} on {clock}, '
                          f'model {mo:.4f} ns, sign-off {so:.4f} ns, {mo - so:+.4f} ns')
            failures += len(bad)
            counted = {result: sum(1 for row in rows if row[0] == result) for result in ('ok', 'optimistic', 'missing', 'extra')}
            largest = max((row[3] - row[2] for row in rows if row[2] is not None and row[3] is not None), default=None)
            summary.append((corner, compared, counted, largest))
    except Failed as error:
        print(f'FAIL check liberty: {error}')
        return 1

    print(f'Liberty views of {views} against sign-off, mode {args.mode}, tolerance {TOLERANCE * 1000:.0f} ps')
    print(f'{"corner":17} {"signoff paths matched":>21} {"arcs ok":>8} {"optimistic":>10} {"missing":>8} {"extra":>6} {"largest model-so":>17}')
    for corner, compared, counted, largest in summary:
        print(f'{corner:17} {compared:21d} {counted["ok"]:8d} {counted["optimistic"]:10d} {counted["missing"]:8d} '
              f'{counted["extra"]:6d} {largest:+17.4f}')
    print(f'arc tables in {work}/arcs_CORNER.txt')
    if failures:
        print(f'FAIL check liberty: {failures} failed')
        return 1
    print('PASS check liberty')
    return 0


if __name__ == '__main__':
    sys.exit(main())
