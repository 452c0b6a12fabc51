#!/usr/bin/env python3
"""Read the setup and clock-to-output figures of named ports from a block's Liberty view, and derive the same
figures from sign-off's slacks when its sta.tsv is given."""
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, at):
    group = {'attributes': {}, 'groups': []}
    while tokens[at] != '}':
        name = tokens[at]
        at += 1
        if tokens[at] == ':':
            value = []
            at += 1
            while tokens[at] not in (';', '}') and not (tokens[at + 1] in (':', '(') and value):
                value.append(unquote(tokens[at]))
                at += 1
            if tokens[at] == ';':
                at += 1
            group['attributes'][name] = ' '.join(value)
            continue
        arguments = []
        at += 1
        while tokens[at] != ')':
            if tokens[at] != ',':
                arguments.append(unquote(tokens[at]))
            at += 1
        at += 1
        if tokens[at] == '{':
            child, at = parse_group(tokens, at + 1)
            child['type'] = name
            child['arguments'] = arguments
            group['groups'].append(child)
        else:
            group['attributes'][name] = arguments
            if tokens[at] == ';':
                at += 1
    return group, at + 1


def read_liberty(path):
    with open(path) as file:
        tokens = tokenize(file.read()) + ['}']
    # the outer library group
    library, _ = parse_group(tokens, 0)
    return library['groups'][0]


def numbers(argument):
    return [float(value) for item in argument for value in item.split(',') if value.strip()]


def interpolate(axis, value):
    # clamp to the two outermost points and extrapolate linearly past them
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def look_up(table, template, point):
    variables = [template['attributes'].get(f'variable_{n}') for n in (1, 2)]
    axes = []
    for n, variable in enumerate(variables, 1):
        if variable is None:
            break
        index = table['attributes'].get(f'index_{n}', template['attributes'].get(f'index_{n}'))
        axes.append((numbers(index), point[variable]))
    rows = [numbers([row]) for row in table['attributes']['values']]
    if len(axes) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
        axes.append(([0.0], 0.0))
    (axis_1, value_1), (axis_2, value_2) = axes
    i0, i1, f1 = interpolate(axis_1, value_1)
    j0, j1, f2 = interpolate(axis_2, value_2)
    near = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * f2
    far = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * f2
    return near + (far - near) * f1


def find_pin(cell, name):
    for group in cell['groups']:
        if group['type'] == 'pin' and group['arguments'] == [name]:
            return group
        if group['type'] == 'bus':
            found = find_pin(group, name)
            if found:
                return found
    return None


def liberty_figures(library, ports, transition, load):
    templates = {group['arguments'][0]: group for group in library['groups'] if group['type'] == 'lu_table_template'}
    cell = next(group for group in library['groups'] if group['type'] == 'cell')
    point = {'related_pin_transition': transition, 'constrained_pin_transition': transition,
             'input_net_transition': transition, 'total_output_net_capacitance': load}
    figures = {}
    for port in ports:
        pin = find_pin(cell, port)
        if pin is None:
            raise SystemExit(f'{port}: no such pin in the Liberty view')
        for timing in pin['groups']:
            # groups with an sdf_cond hold the early times
            if timing['type'] != 'timing' or 'sdf_cond' in timing['attributes']:
                continue
            kind = timing['attributes'].get('timing_type')
            names = {'setup_rising': ('rise_constraint', 'fall_constraint'),
                     'rising_edge': ('cell_rise', 'cell_fall')}.get(kind)
            if names is None:
                continue
            values = [look_up(table, templates[table['arguments'][0]], point)
                      for table in timing['groups'] if table['type'] in names]
            clock = timing['attributes']['related_pin']
            key = (port, clock, 'setup' if kind == 'setup_rising' else 'clock to output')
            figures[key] = max(figures.get(key, -1e9), *values)
    return figures


def signoff_figures(path, ports):
    period, uncertainty, reference, budget, slack = {}, {}, {}, {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sdc' and fields[1] == 'create_clock':
                period[fields[3]] = float(fields[5])
            elif fields[0] == 'sdc' and fields[1] == 'set_clock_uncertainty' and fields[2] == '-setup':
                uncertainty[fields[4]] = float(fields[3])
            elif fields[0] == 'sdc' and fields[1] in ('set_input_delay', 'set_output_delay') and '-max' in fields:
                port = fields[-1].removeprefix('ports:')
                if port in ports:
                    clock = fields[fields.index('-clock') + 1].removeprefix('clocks:')
                    budget[port] = (clock, float(fields[2]))
            elif fields[0] == 'reference':
                reference[fields[1]] = float(fields[3])
            elif fields[0] == 'slack' and fields[1] == 'max' and len(fields) == 7:
                check, value, endpoint, start = fields[2], float(fields[4]), fields[5], fields[6]
                if check == 'setup' and start in ports:
                    key = (start, 'setup')
                elif check == 'output setup' and endpoint in ports:
                    key = (endpoint, 'clock to output')
                else:
                    continue
                slack[key] = min(value, slack.get(key, value))
    figures = {}
    for (port, figure), value in slack.items():
        clock, delay = budget[port]
        # the budget counts from the mean register clock arrival, and the clock uncertainty stays out of the view
        window = period[clock] - uncertainty.get(clock, 0.0) - delay
        if figure == 'setup':
            figures[(port, clock, figure)] = window - reference[clock] - value
        else:
            figures[(port, clock, figure)] = window + reference[clock] - value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', help="the block's Liberty view of one corner")
    parser.add_argument('ports', nargs='+')
    parser.add_argument('--signoff', help="sign-off's sta.tsv of the same corner")
    parser.add_argument('--transition', type=float, default=0.1, help='clock and input transition in ns')
    parser.add_argument('--load', type=float, default=0.020, help='output load in pF')
    args = parser.parse_args()

    figures = liberty_figures(read_liberty(args.liberty), args.ports, args.transition, args.load)
    derived = signoff_figures(args.signoff, set(args.ports)) if args.signoff else {}
    print('port\tclock\tfigure\tliberty\tsignoff')
    for key in sorted(figures, key=lambda key: args.ports.index(key[0])):
        other = f'{derived[key]:+.3f}' if key in derived else '-'
        print(f'{key[0]}\t{key[1]}\t{key[2]}\t{figures[key]:+.3f}\t{other}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
