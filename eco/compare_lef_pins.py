#!/usr/bin/env python3
"""Compare every PIN of two LEF abstracts: direction, use, antenna figures and port shapes.

A pin named by --antenna-may-change keeps its direction, use and shapes, and its antenna figures are
printed where they changed.
"""
import argparse
import re
import sys


def pins(path):
    found = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if name is None:
                match = re.match(r"PIN\s+(\S+)$", text)
                if match:
                    name = match.group(1)
                    body = []
                continue
            if text == f"END {name}":
                if name in found:
                    sys.exit(f"FAIL {path}: pin {name} appears twice")
                found[name] = body
                name = None
                continue
            body.append(" ".join(text.split()))
    if name is not None:
        sys.exit(f"FAIL {path}: pin {name} has no END")
    if not found:
        sys.exit(f"FAIL {path}: no PIN")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--antenna-may-change", action="append", default=[])
args = parser.parse_args()

reference = pins(args.reference)
candidate = pins(args.candidate)
failures = 0
for name in sorted(set(reference) - set(candidate)):
    print(f"FAIL missing: {name} is not in {args.candidate}")
    failures += 1
for name in sorted(set(candidate) - set(reference)):
    print(f"FAIL extra: {name} is not in {args.reference}")
    failures += 1
for name in sorted(set(args.antenna_may_change) - set(reference)):
    sys.exit(f"FAIL {args.reference}: no pin {name}")
for name in sorted(set(reference) & set(candidate)):
    if name in args.antenna_may_change:
        kept = [line for line in reference[name] if not line.startswith("ANTENNA")]
        now = [line for line in candidate[name] if not line.startswith("ANTENNA")]
        if kept != now:
            lines = [line for line in now if line not in kept]
            print(f"FAIL differs: {name}: {lines[0] if lines else 'lines reordered or removed'}")
            failures += 1
        elif reference[name] != candidate[name]:
            changed = [line for line in candidate[name] if line not in reference[name]]
            print(f"{name}: antenna figures changed, as allowed: {'; '.join(changed)}")
        continue
    if reference[name] != candidate[name]:
        lines = [line for line in candidate[name] if line not in reference[name]]
        print(f"FAIL differs: {name}: {lines[0] if lines else 'lines reordered or removed'}")
        failures += 1
if failures:
    print(f"{failures} of {len(reference)} pins differ")
    sys.exit(1)
print(f"all {len(reference)} pins equal")
