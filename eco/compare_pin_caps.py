#!/usr/bin/env python3
"""Compare the input pin capacitance of two sets of Liberty views, corner by corner.

Each view is PREFIX_CORNER.lib. A pin's figure is the largest of its capacitance, rise_capacitance and
fall_capacitance. The named pin must be at most --pin-max in every corner of the candidate, and no
other input may be higher than in the reference. --table writes scan_en and the largest inputs of
each corner as a reStructuredText table.
"""
import argparse
import re
import sys

PIN = re.compile(r'\bpin\("([^"]+)"\)\s*\{(.*?)\n\s*\}', re.S)
FIGURE = re.compile(r'^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-\d.eE+]+)\s*;', re.M)


def inputs(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")
    unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(1).lower() != "pf":
        sys.exit(f"FAIL {path}: capacitive_load_unit is not 1 pF")
    found = {}
    for name, body in PIN.findall(text):
        direction = re.search(r'^\s*direction\s*:\s*(\w+)\s*;', body, re.M)
        if not direction:
            sys.exit(f"FAIL {path}: pin {name} has no direction")
        if direction.group(1) != "input":
            continue
        figures = [float(value) for _, value in FIGURE.findall(body)]
        if not figures:
            sys.exit(f"FAIL {path}: input {name} has no capacitance")
        if name in found:
            sys.exit(f"FAIL {path}: input {name} appears twice")
        found[name] = max(figures)
    if not found:
        sys.exit(f"FAIL {path}: no input pin")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="prefix of the reference views")
    parser.add_argument("--candidate", required=True, help="prefix of the candidate views")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--pin-max", type=float, required=True, help="pF")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--table")
    args = parser.parse_args()

    failures = 0
    rows = []
    for corner in args.corner:
        reference = inputs(f"{args.reference}_{corner}.lib")
        candidate = inputs(f"{args.candidate}_{corner}.lib")
        if set(reference) != set(candidate):
            missing = sorted(set(reference) ^ set(candidate))[:5]
            print(f"FAIL inputs differ at {corner}: {missing}")
            failures += 1
            continue
        if args.pin not in candidate:
            sys.exit(f"FAIL {args.pin} is no input of {args.candidate}_{corner}.lib")
        value = candidate[args.pin]
        verdict = "ok" if value <= args.pin_max else "over"
        print(f"{corner}: {args.pin} {reference[args.pin] * 1000:.1f} fF before, {value * 1000:.1f} fF now, "
              f"limit {args.pin_max * 1000:.1f} fF: {verdict}")
        if value > args.pin_max:
            print(f"FAIL {args.pin} at {corner}: {value * 1000:.1f} fF, above {args.pin_max * 1000:.1f} fF")
            failures += 1
        for name in sorted(candidate):
            if name != args.pin and candidate[name] > reference[name]:
                print(f"FAIL {name} at {corner}: {candidate[name] * 1000:.3f} fF, above its "
                      f"{reference[name] * 1000:.3f} fF before")
                failures += 1
        largest = sorted(candidate, key=lambda name: (-candidate[name], name))
        shown = [args.pin] + [name for name in largest if name != args.pin][:args.top]
        for name in shown:
            rows.append((corner, name, reference[name], candidate[name]))
            if name != args.pin:
                print(f"  {name}: {reference[name] * 1000:.1f} fF before, {candidate[name] * 1000:.1f} fF now")

    if args.table:
        with open(args.table, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Corner\n     - Input\n     - Before (fF)\n     - After (fF)\n")
            for corner, name, before, after in rows:
                out.write(f"   * - {corner}\n     - ``{name}``\n     - {before * 1000:.1f}\n     - {after * 1000:.1f}\n")
    if failures:
        print(f"{failures} failures")
        sys.exit(1)
    print(f"{args.pin} at most {args.pin_max * 1000:.1f} fF and no other input above its figure before, "
          f"at {len(args.corner)} corners")


main()
