#!/usr/bin/env python3
"""Fail on any instance of a withdrawn macro in gate netlists and DEF files."""

import argparse
import re
import sys


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?\S+)\s+(?:#\s*\(.*\)\s*)?(\\?\S+)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in ("module", "macromodule"):
            yield match.group(2), match.group(1)


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\b.*?^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        return
    for component in section.group(0).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", component)
        if match:
            yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", action="append", required=True, help="withdrawn master name")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    found = 0
    for path in args.files:
        with open(path) as handle:
            text = handle.read()
        instances = def_instances(text) if path.endswith(".def") else verilog_instances(text)
        count = 0
        for instance, master in instances:
            count += 1
            if master.lstrip("\\") in args.macro:
                print(f"{path}: {instance} is an instance of the withdrawn {master}")
                found += 1
        if count == 0:
            print(f"{path}: no instances found, so the file can't be judged")
            found += 1
        else:
            print(f"{path}: {count} instances checked")

    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
