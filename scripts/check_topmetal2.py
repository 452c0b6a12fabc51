#!/usr/bin/env python3
"""Fail on any TopMetal2 shape in a block's GDS, and measure the kit's TM2.bR spacing on what is there."""

import argparse
import sys

import klayout.db as db

# TM2.bR: lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def layer_numbers(map_file, name):
    numbers = set()
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not fields[0].startswith("#") and fields[0] == name:
                numbers.add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the kit's layer map, for the GDS number of TopMetal2")
    parser.add_argument("gds")
    args = parser.parse_args()

    numbers = layer_numbers(args.map, "TopMetal2")
    if not numbers:
        sys.exit(f"FAIL no TopMetal2 entry in {args.map}")
    print(f"TopMetal2 is GDS layer {', '.join(map(str, sorted(numbers)))} in {args.map}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if not tops:
        sys.exit(f"FAIL {args.gds} holds no cell")

    # every datatype counts, texts too, across the whole hierarchy under each top cell
    failures = 0
    drawn = db.Region()
    for top in tops:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in numbers:
                continue
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                if count == 1:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    first = f"first at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um"
                shapes.next()
            if count:
                print(f"FAIL {top.name}: {count} shape{'s' if count > 1 else ''} on TopMetal2 {info.layer}/{info.datatype}, {first}")
                failures += 1
            if info.datatype == 0:
                drawn.insert(top.begin_shapes_rec(index))

    # TM2.bR is measured on the drawn shapes even where shapes were found above, so the report gives both
    drawn.merge()
    to_dbu = 1.0 / layout.dbu
    wide = drawn.sized(-round(WIDE_UM / 2 * to_dbu)).sized(round(WIDE_UM / 2 * to_dbu))
    close = drawn.separation_check(wide, round(SPACE_UM * to_dbu), False, db.Metrics.Projection, None,
                                   round(RUN_UM * to_dbu) + 1, None)
    if drawn.is_empty():
        print(f"TM2.bR holds: the layout has no drawn TopMetal2, so no line wider than {WIDE_UM:g} um runs beside another")
    elif close.is_empty():
        print(f"TM2.bR holds on {drawn.count()} drawn TopMetal2 polygons")
    else:
        for pair in list(close.each())[:10]:
            box = pair.bbox()
            print(f"FAIL TM2.bR: {pair.distance() * layout.dbu:.3f} um at ({box.left * layout.dbu:.3f}, "
                  f"{box.bottom * layout.dbu:.3f}) um, under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um")
        failures += 1

    if failures:
        sys.exit(1)
    print(f"no TopMetal2 in {args.gds}")


if __name__ == "__main__":
    main()
