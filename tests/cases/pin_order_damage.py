#!/usr/bin/env python3
"""Write damaged copies of a LEF abstract: two pins swapped, one pin on the wrong layer, one on the wrong edge, one missing,
one moved along its edge."""

import argparse
import os
import re


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, flags=re.S | re.M)
    if not match:
        raise SystemExit(f"no pin {name} in the LEF")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    os.makedirs(args.out_dir, exist_ok=True)

    # net_clk and core_clk change places, each keeping its own shape
    first, second = pin_block(text, "net_clk"), pin_block(text, "core_clk")
    swapped = (text[:first.start()] + second.group(0) + text[first.end():second.start()]
               + first.group(0) + text[second.end():])

    # time_us[0] is a north pin, so its port shape moves from Metal4 to Metal3
    block = pin_block(text, "time_us[0]")
    port = block.group(0).index("    PORT\n")
    moved = block.group(0)[:port] + block.group(0)[port:].replace("LAYER Metal4 ;", "LAYER Metal3 ;")
    if moved == block.group(0):
        raise SystemExit("time_us[0] has no Metal4 shape to move")
    layer = text[:block.start()] + moved + text[block.end():]

    # reg_ack is mirrored from the south edge to the north edge
    height = float(re.search(r"^  SIZE \S+ BY (\S+) ;", text, flags=re.M).group(1))
    block = pin_block(text, "reg_ack")
    port = block.group(0).index("    PORT\n")

    def mirror(rect):
        x1, y1, x2, y2 = map(float, rect.group(1).split())
        return f"RECT  {x1:g} {height - y2:g} {x2:g} {height - y1:g} ;"

    flipped = block.group(0)[:port] + re.sub(r"RECT\s+([^;]*?)\s*;", mirror, block.group(0)[port:])
    edge = text[:block.start()] + flipped + text[block.end():]

    block = pin_block(text, "reg_ack")
    missing = text[:block.start()] + text[block.end():]

    # rd_req_valid slides one pin pitch along the east edge, keeping its order, edge and layer
    block = pin_block(text, "rd_req_valid")
    port = block.group(0).index("    PORT\n")

    def slide(rect):
        x1, y1, x2, y2 = map(float, rect.group(1).split())
        return f"RECT  {x1:g} {y1 + 0.84:g} {x2:g} {y2 + 0.84:g} ;"

    slid = block.group(0)[:port] + re.sub(r"RECT\s+([^;]*?)\s*;", slide, block.group(0)[port:])
    shifted = text[:block.start()] + slid + text[block.end():]

    for name, damaged in (("swapped", swapped), ("layer", layer), ("edge", edge), ("missing", missing),
                          ("moved", shifted)):
        path = os.path.join(args.out_dir, f"{name}.lef")
        with open(path, "w") as handle:
            handle.write(damaged)
        print(f"{path} written")


if __name__ == "__main__":
    main()
