#!/usr/bin/env python3
"""Compare the flow's endpoint slacks of one mode and corner with sign-off's."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'worst':
                worst[fields[1]] = float(fields[2])
            elif fields[0] == 'slack':
                # sign-off's table has a port flag after the check
                if len(fields) == 7:
                    del fields[3]
                side, check, slack, endpoint = fields[1], fields[2], float(fields[3]), fields[4]
                key = (side, check, endpoint)
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('flow', help="the flow's slacks.tsv")
    parser.add_argument('signoff', help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument('--side', choices=['max', 'min'], action='append',
                        help='setup (max) or hold (min); both unless given')
    parser.add_argument('--tolerance', type=float, default=0.020, help='largest difference in ns')
    parser.add_argument('--window', type=float, default=0.5,
                        help='endpoints within this many ns of the worst are compared one by one')
    parser.add_argument('--optimistic', action='store_true',
                        help='count only where the flow reads better than sign-off')
    parser.add_argument('--show', type=int, default=5, help='largest differences listed')
    args = parser.parse_args()

    flow, flow_worst = read_slacks(args.flow)
    signoff, signoff_worst = read_slacks(args.signoff)
    failed = False
    for side in args.side or ['max', 'min']:
        if side not in flow_worst or side not in signoff_worst:
            print(f'FAIL {side}: no worst slack in one of the tables')
            failed = True
            continue
        difference = flow_worst[side] - signoff_worst[side]
        near = [key for key in signoff if key[0] == side and signoff[key] <= signoff_worst[side] + args.window]
        missing = [key for key in near if key not in flow]
        apart = sorted(((flow[key] - signoff[key], key) for key in near if key in flow),
                       key=lambda item: -abs(item[0]))
        if args.optimistic:
            apart.sort(key=lambda item: -item[0])
            largest = max(apart[0][0], 0.0) if apart else 0.0
            ok = difference <= args.tolerance and largest <= args.tolerance and not missing
        else:
            largest = abs(apart[0][0]) if apart else 0.0
            ok = abs(difference) <= args.tolerance and largest <= args.tolerance and not missing
        failed |= not ok
        print(f'{"PASS" if ok else "FAIL"} {side}: worst flow {flow_worst[side]:+.3f} sign-off {signoff_worst[side]:+.3f} '
              f'difference {difference:+.3f} ns; {len(near)} endpoints within {args.window} ns, '
              f'largest difference {largest:.3f} ns, {len(missing)} missing')
        for delta, (_, check, endpoint) in apart[:args.show]:
            print(f'  {delta:+.3f} {check} {endpoint} (sign-off {signoff[(side, check, endpoint)]:+.3f})')
        for key in missing[:args.show]:
            print(f'  missing {key[1]} {key[2]}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
