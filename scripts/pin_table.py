#!/usr/bin/env python3
"""Write the pin and supply strap tables of the integration notes from a LEF abstract."""

import argparse
import re
import sys
from collections import OrderedDict

from check_pin_order import SUPPLY_USE, read_lef


def read_groups(path):
    groups = OrderedDict()
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            header = re.fullmatch(r"\[(\w+)\]\s*(.*)", line)
            if header:
                current = (header.group(2), header.group(1))
                groups[current] = []
            elif line:
                groups[current].append(line)
    return groups


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def spread(values):
    low, high = number(min(values)), number(max(values))
    return low if low == high else f"{low} to {high}"


def along(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (y1, y2) if edge in ("west", "east") else (x1, x2)


def bus_text(entry, pins, edge):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    names = [entry]
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        low, high = min(first, last), max(first, last)
        names = [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
    spans = [along(pins[name]["shapes"][0], edge) for name in names]
    axis = "y" if edge in ("west", "east") else "x"
    position = f"{axis} = {number(min(s[0] for s in spans))} to {number(max(s[1] for s in spans))}"
    if len(names) == 1:
        return pins[names[0]]["direction"].lower(), position, ""
    steps = {round(spans[i + 1][0] - spans[i][0], 3) for i in range(len(spans) - 1)}
    if len(steps) == 1:
        step = steps.pop()
        side = {("y", True): "south", ("y", False): "north", ("x", True): "west", ("x", False): "east"}[(axis, step > 0)]
        bits = f"[{low}] {side}most, {number(abs(step))} apart"
    else:
        bits = "irregular, see the LEF"
    return pins[names[0]]["direction"].lower(), position, bits


def strap_rows(name, shapes):
    rows = []
    shapes = sorted(shapes, key=lambda shape: shape[1])
    full = max(shape[4] - shape[2] for shape in shapes)
    long_shapes = [shape for shape in shapes if shape[4] - shape[2] > 0.9 * full]
    short_shapes = [shape for shape in shapes if shape[4] - shape[2] <= 0.9 * full]
    starts = [shape[1] for shape in long_shapes]
    steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
    widths = {round(shape[3] - shape[1], 3) for shape in long_shapes}
    bottom = spread([shape[2] for shape in long_shapes])
    top = spread([shape[4] for shape in long_shapes])
    if len(steps) != 1 or len(widths) != 1:
        sys.exit(f"{name}: the long straps are not evenly spaced, so they cannot be given as one row")
    rows.append([f"``{name}``", str(len(long_shapes)), f"{number(starts[0])} to {number(starts[-1])}",
                 number(steps.pop()), number(widths.pop()), bottom, top])
    for shape in short_shapes:
        rows.append([f"``{name}``", "1", number(shape[1]), "", number(shape[3] - shape[1]),
                     number(shape[2]), number(shape[4])])
    return rows


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] else "   * -")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="the written pin order, for the groups")
    parser.add_argument("--run", required=True, help="the run whose layout the LEF comes from")
    parser.add_argument("--top", default="modena_rm")
    parser.add_argument("lef")
    args = parser.parse_args()

    width, height, pin_list = read_lef(args.lef, args.top)
    pins = {pin["name"]: pin for pin in pin_list}
    groups = read_groups(args.order)

    depths = set()
    widths = set()
    for pin in pin_list:
        if pin["name"] in SUPPLY_USE:
            continue
        _, x1, y1, x2, y2 = pin["shapes"][0]
        across, deep = (y2 - y1, x2 - x1) if x1 in (0, width) or x2 in (0, width) else (x2 - x1, y2 - y1)
        widths.add(round(across, 3))
        depths.add(round(deep, 3))

    rows = []
    for (interface, edge), entries in groups.items():
        if edge == "area":
            continue
        layer = pins[re.sub(r"\[(\d+):\d+\]", r"[\1]", entries[0])]["shapes"][0][0]
        for index, entry in enumerate(entries):
            direction, position, bits = bus_text(entry, pins, edge)
            rows.append([interface if index == 0 else "", f"``{entry}``", direction, f"{edge}, {layer}",
                         position, bits])

    supply = []
    for name in SUPPLY_USE:
        supply += strap_rows(name, [shape for shape in pins[name]["shapes"] if shape[0] == "TopMetal1"])

    lines = [f".. generated by scripts/pin_table.py from the hand-off LEF of {args.run}, not edited by hand", ""]
    lines += list_table(f"Signal pins, LEF abstract of {args.run}", [16, 24, 7, 13, 24, 16],
                        ["Interface", "Pin", "Dir", "Edge, layer", "Position (um)", "Bits"], rows)
    if len(widths) == 1 and len(depths) == 1:
        lines += [f"Every signal pin is {number(widths.pop())} um wide along its edge and reaches "
                  f"{number(depths.pop())} um into the block.", ""]
    lines += list_table(f"TopMetal1 supply pins, LEF abstract of {args.run}", [10, 8, 20, 8, 8, 18, 18],
                        ["Net", "Straps", "x of the west side (um)", "Pitch (um)", "Width (um)",
                         "Bottom, y (um)", "Top, y (um)"], supply)
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
