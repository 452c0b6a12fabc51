#!/usr/bin/env python3
"""Compare each port's worst slack in a parent that holds the block's view with the same port's slack in the block."""
import argparse
import sys


def read_ports(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or fields[0] != 'port' or fields[1] not in ('max', 'min'):
                raise SystemExit(f'{path}:{number}: unreadable line')
            slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
    if not slacks:
        raise SystemExit(f'{path}: no port slack')
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view', help="the parent's ports.tsv")
    parser.add_argument('block', help="the block's ports.tsv")
    parser.add_argument('--optimistic', type=float, default=0.010, help='largest slack in ns that the view may add')
    parser.add_argument('--pessimistic', type=float, default=0.050, help='largest slack in ns that the view may take')
    parser.add_argument('--show', type=int, default=3)
    args = parser.parse_args()

    view = read_ports(args.view)
    block = read_ports(args.block)
    failed = False
    for key in sorted(set(block) - set(view)):
        print(f'FAIL {key[0]} {key[1]} {key[2]}: timed in the block, no arc in the view')
        failed = True
    for key in sorted(set(view) - set(block)):
        print(f'FAIL {key[0]} {key[1]} {key[2]}: an arc in the view, not timed in the block')
        failed = True
    for side in ('max', 'min'):
        for direction in ('input', 'output'):
            keys = [key for key in block if key[:2] == (side, direction) and key in view]
            if not keys:
                continue
            apart = sorted(((view[key] - block[key], key[2]) for key in keys), reverse=True)
            most, least = apart[0][0], apart[-1][0]
            ok = most <= args.optimistic and least >= -args.pessimistic
            failed |= not ok
            worst = ', '.join(f'{name} {difference:+.3f}' for difference, name in apart[:args.show])
            print(f'{"PASS" if ok else "FAIL"} {side} {direction}s: {len(keys)} ports, view minus block '
                  f'{least:+.3f} to {most:+.3f} ns (most optimistic: {worst})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
