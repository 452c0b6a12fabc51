#!/usr/bin/env python3
"""Print a design file whose RTL, bench and model paths name a patched copy of the sources."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder of the copy, relative to the project's root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

def moved(path):
    return f"{args.copy.rstrip('/')}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
