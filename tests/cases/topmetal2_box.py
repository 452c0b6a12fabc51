#!/usr/bin/env python3
"""Copy a block's GDS with one TopMetal2 box added to its top cell."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]

    # a 10 um square on TopMetal2 drawing (134/0), 100 um into the block
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(100.0, 100.0, 110.0, 110.0))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: TopMetal2 box 100 to 110 um added to {top.name}")


if __name__ == "__main__":
    main()
