#!/usr/bin/env python3
"""Copy a routed netlist with one scan chain cut: a flop partway down the chain takes its scan
input straight from the chain's scan_in port, so the flops ahead of it drop out of the chain."""

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+")


def instances(text):
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        pins = {name: net for name, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2), pins, match.span(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--position", type=int, default=1000, help="flops ahead of the cut")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    loads = {}
    cells = []
    for master, name, pins, span in instances(text):
        cells.append((master, name, pins, span))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((len(cells) - 1, pin))

    # walk the chain through buffers, inverter pairs and hold-repair delay cells
    port = f"scan_in[{args.chain}]"
    net = port
    flop = None
    for _ in range(args.position + 1):
        pending = [net]
        flop = None
        while pending and flop is None:
            for index, pin in loads.get(pending.pop(0), []):
                master, _, pins, _ = cells[index]
                if pin == "SCD":
                    flop = index
                    break
                if pin == "A" and REPEATER.fullmatch(master):
                    pending.append(pins.get("X", pins.get("Y")))
        if flop is None:
            sys.exit(f"chain {args.chain} ends before flop {args.position}")
        net = cells[flop][2]["Q"]

    master, name, pins, (start, end) = cells[flop]
    body = re.sub(r"\.SCD\s*\(\s*[^()]*?\s*\)", f".SCD({port})", text[start:end])
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{name} ({master}), flop {args.position} of chain {args.chain}: SCD {pins['SCD']} -> {port}")


if __name__ == "__main__":
    main()
