#!/usr/bin/env python3
"""Write a copy of a LEF abstract with the first port shape of one pin moved by 0.1 um in x."""
import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
inside = False
moved = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        text = line.strip()
        if text == f"PIN {pin}":
            inside = True
        elif text == f"END {pin}":
            inside = False
        match = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)", line)
        if inside and match and not moved:
            x1 = float(match.group(2)) + 0.1
            x2 = float(match.group(4)) + 0.1
            line = f"{match.group(1)}{x1:.2f}{match.group(3)}{x2:.2f}{match.group(5)}\n"
            moved = True
        out.write(line)
if not moved:
    sys.exit(f"pin {pin} has no RECT in {source}")
