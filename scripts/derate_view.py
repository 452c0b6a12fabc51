#!/usr/bin/env python3
"""Scale the clock-to-output and clock-tree delays of a block's Liberty view by the on-chip variation
derates of its constraints, which the timing model leaves out of those arcs."""
import argparse
import re
import sys

DERATE = re.compile(r'^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$')
GROUP = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
DELAY_TABLES = ('cell_rise', 'cell_fall')


def read_derates(path):
    derates = {}
    with open(path) as constraints:
        for line in constraints:
            match = DERATE.match(line)
            if match:
                derates.setdefault(match.group(1), {})[match.group(3)] = float(match.group(2))
    for side in ('early', 'late'):
        found = derates.get(side, {})
        if set(found) != {'cell', 'net'}:
            raise SystemExit(f'{path}: no {side} derate for both cell and net delays')
        # the arcs hold cell and net delay as one figure, so one factor must serve both
        if found['cell'] != found['net']:
            raise SystemExit(f'{path}: {side} cell and net derates differ ({found["cell"]}, {found["net"]})')
    return derates['early']['cell'], derates['late']['cell']


def scale_values(line, factor):
    head, _, rest = line.partition('"')
    body, quote, tail = rest.rpartition('"')
    if not quote:
        raise SystemExit(f'unquoted table values: {line.strip()}')
    return head + '"' + NUMBER.sub(lambda number: f'{float(number.group()) * factor:.6g}', body) + '"' + tail


def derate(lines, early, late):
    # the group stack holds each open group's type, and for a timing group its kind and whether it is early
    stack = []
    out = []
    counts = {'late': 0, 'early': 0, 'tree': 0}
    timing = None
    for line in lines:
        match = GROUP.match(line)
        if match:
            stack.append(match.group(1))
            if match.group(1) == 'timing':
                timing = {'kind': None, 'early': False, 'lines': []}
        elif line.strip() == '}' and stack:
            kind = stack.pop()
            if kind == 'timing':
                timing['lines'].append(line)
                out.extend(close_timing(timing, early, late, counts))
                timing = None
                continue
        if timing is None:
            out.append(line)
            continue
        kind_match = TIMING_TYPE.match(line)
        if kind_match:
            timing['kind'] = kind_match.group(1)
        if line.strip().startswith('sdf_cond'):
            timing['early'] = True
        timing['lines'].append(line)
    if stack or timing is not None:
        raise SystemExit('the view ends inside a group')
    if counts['late'] == 0 or counts['late'] != counts['early'] or counts['tree'] == 0:
        raise SystemExit(f'unexpected arcs: {counts["late"]} late and {counts["early"]} early clock-to-output groups, '
                         f'{counts["tree"]} clock tree groups')
    return out, counts


def close_timing(timing, early, late, counts):
    kind = timing['kind']
    if kind in ('rising_edge', 'falling_edge'):
        factor = early if timing['early'] else late
        counts['early' if timing['early'] else 'late'] += 1
    elif kind == 'max_clock_tree_path':
        factor = late
        counts['tree'] += 1
    elif kind == 'min_clock_tree_path':
        factor = early
        counts['tree'] += 1
    else:
        return timing['lines']
    out = []
    table = None
    in_values = False
    for line in timing['lines']:
        match = GROUP.match(line)
        if match:
            table = match.group(1)
        elif line.strip() == '}':
            table = None
        if table in DELAY_TABLES and (in_values or line.strip().startswith('values')):
            in_values = not line.rstrip().endswith(';')
            line = scale_values(line, factor)
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view', help='the Liberty view as the timing model wrote it')
    parser.add_argument('constraints', help='the constraints that hold the derates')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    early, late = read_derates(args.constraints)
    with open(args.view) as view:
        lines = view.readlines()
    out, counts = derate(lines, early, late)
    # a comment after the library line says what was scaled
    for at, line in enumerate(out):
        if line.startswith('library'):
            out.insert(at + 1, f'  /* Clock-to-output and clock tree delays are derated by {late} late and {early} early. */\n')
            break
    else:
        raise SystemExit(f'{args.view}: no library group')
    with open(args.out, 'w') as view:
        view.writelines(out)
    print(f'{args.out}: {counts["late"]} late and {counts["early"]} early clock-to-output groups scaled by {late} '
          f'and {early}, {counts["tree"]} clock tree groups')
    return 0


if __name__ == '__main__':
    sys.exit(main())
