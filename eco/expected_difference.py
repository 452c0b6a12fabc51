#!/usr/bin/env python3
"""Copy a source file with the ECO's one expected difference made in it.

The line that --old names must stand exactly once in the file; it is replaced by --new and nothing
else changes. The ECO's proof against release 1.2 takes release 1.2's RTL with this difference as
its golden, so that any other change of the ECO fails the proof.
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--old", required=True, help="the line as it stands, without its indent")
parser.add_argument("--new", required=True, help="the line that replaces it, without its indent")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.readlines()
hits = [index for index, line in enumerate(lines) if line.strip() == args.old]
if len(hits) != 1:
    sys.exit(f"FAIL {args.source}: the line '{args.old}' stands {len(hits)} times, not once")
line = lines[hits[0]]
lines[hits[0]] = line[:len(line) - len(line.lstrip())] + args.new + "\n"
with open(args.out, "w") as out:
    out.writelines(lines)
print(f"{args.source} line {hits[0] + 1}: {args.old} -> {args.new}")
