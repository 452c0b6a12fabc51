#!/usr/bin/env python3
"""Copy a Liberty view with one input's capacitance figures set (--set NAME=PF) or raised (--raise NAME=PF)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--set", action="append", default=[])
parser.add_argument("--raise", dest="raised", action="append", default=[])
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()


def change(text, name, update):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"no pin {name} in {args.source}")
    end = text.find("}", start)
    body = re.sub(r'^(\s*(?:rise_|fall_)?capacitance\s*:\s*)([\d.]+)(\s*;)',
                  lambda match: f"{match.group(1)}{update(float(match.group(2))):.6f}{match.group(3)}",
                  text[start:end], flags=re.M)
    if body == text[start:end]:
        sys.exit(f"pin {name} has no capacitance in {args.source}")
    return text[:start] + body + text[end:]


for item in args.set:
    name, value = item.split("=")
    text = change(text, name, lambda old, value=float(value): value)
for item in args.raised:
    name, value = item.split("=")
    text = change(text, name, lambda old, value=float(value): old + value)
with open(args.target, "w") as out:
    out.write(text)
