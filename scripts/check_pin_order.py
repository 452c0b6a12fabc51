#!/usr/bin/env python3
"""Hold a block's LEF abstract to the written pin order, the planned edges and the pin layers, and its
signal pins to their released places."""

import argparse
import re
import sys

# north and south pins on Metal4, east and west on Metal3, supply straps on TopMetal1
EDGE_LAYER = {"north": "Metal4", "south": "Metal4", "east": "Metal3", "west": "Metal3", "area": "TopMetal1"}
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    order = []
    edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            header = re.fullmatch(r"\[(\w+)\]\s*(.*)", line)
            if header:
                edge = header.group(1)
                if edge not in EDGE_LAYER:
                    raise ValueError(f"{path}:{number}: unknown edge {edge}")
                continue
            if edge is None:
                raise ValueError(f"{path}:{number}: {line} stands under no edge")
            order += [(name, edge) for name in expand(line)]
    return order


def netlist_ports(path, top):
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{top}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if match:
                direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
                range_text = (match.group(2) or "").strip()
                for name in expand(match.group(3) + range_text):
                    ports[name] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports


def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {top}\n(.*?)^END {top}\n", text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), flags=re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {top} has no SIZE")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), flags=re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, *map(float, fields[1:5])))
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins.append({"name": name, "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return float(size.group(1)), float(size.group(2)), pins


def read_positions(path):
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unreadable line")
            positions[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not positions:
        raise ValueError(f"{path}: no pin")
    return positions


def edges_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touched = set()
    if abs(min(x1, x2)) < 1e-6:
        touched.add("west")
    if abs(max(x1, x2) - width) < 1e-6:
        touched.add("east")
    if abs(min(y1, y2)) < 1e-6:
        touched.add("south")
    if abs(max(y1, y2) - height) < 1e-6:
        touched.add("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="the written pin order")
    parser.add_argument("--netlist", required=True, help="the routed netlist, for the block's ports")
    parser.add_argument("--top", default="modena_rm")
    parser.add_argument("--positions", help="the released place of every signal pin")
    parser.add_argument("lef")
    args = parser.parse_args()

    failures = []
    order = read_order(args.order)
    planned = dict(order)
    ports = netlist_ports(args.netlist, args.top)
    width, height, pins = read_lef(args.lef, args.top)
    if not ports:
        sys.exit(f"FAIL no port of {args.top} found in {args.netlist}")
    if not pins:
        sys.exit(f"FAIL no pin found in {args.lef}")
    print(f"{len(ports)} ports in {args.netlist}, {len(order)} pins in {args.order}, {len(pins)} pins in {args.lef}")

    # the written order against the netlist
    for name in sorted(set(ports) - set(planned)):
        failures.append(f"order: port {name} of the netlist is not in {args.order}")
    for name in sorted(set(planned) - set(ports) - set(SUPPLY_USE)):
        failures.append(f"order: {name} is no port of the netlist")
    if len(planned) != len(order):
        failures.append(f"order: {len(order) - len(planned)} names are written twice")

    # presence and sequence
    lef_names = [pin["name"] for pin in pins]
    for name in sorted(set(ports) - set(lef_names)):
        failures.append(f"missing: port {name} is no pin of the LEF")
    for name, _ in order:
        if name in SUPPLY_USE and name not in lef_names:
            failures.append(f"missing: supply pin {name} is not in the LEF")
    for name in sorted(set(lef_names) - set(planned)):
        failures.append(f"extra: LEF pin {name} is not in the written order")
    written = [name for name, _ in order if name in lef_names]
    found = [name for name in lef_names if name in planned]
    misplaced = [(position, have, want) for position, (have, want) in enumerate(zip(found, written), 1) if have != want]
    for position, have, want in misplaced[:5]:
        failures.append(f"sequence: pin {position} of the LEF is {have}, the written order has {want}")
    if len(misplaced) > 5:
        failures.append(f"sequence: {len(misplaced) - 5} more pins out of the written order")

    # edge, layer and direction
    for pin in pins:
        name = pin["name"]
        if name not in planned:
            continue
        edge = planned[name]
        layer = EDGE_LAYER[edge]
        if not pin["shapes"]:
            failures.append(f"shape: {name} has no shape")
            continue
        for shape in pin["shapes"]:
            if shape[0] != layer:
                failures.append(f"layer: {name} has a shape on {shape[0]}, planned {layer} ({edge})")
                break
        if name in SUPPLY_USE:
            if pin["use"] != SUPPLY_USE[name]:
                failures.append(f"use: {name} is USE {pin['use']}, expected {SUPPLY_USE[name]}")
            continue
        for shape in pin["shapes"]:
            touched = edges_of(shape, width, height)
            if edge not in touched:
                where = ", ".join(sorted(touched)) or "no edge"
                failures.append(f"edge: {name} at ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g}) "
                                f"touches {where}, planned {edge}")
                break
        if name in ports and pin["direction"] != ports[name]:
            failures.append(f"direction: {name} is {pin['direction']} in the LEF, {ports[name]} in the netlist")

    # released places
    if args.positions:
        positions = read_positions(args.positions)
        shapes = {pin["name"]: pin["shapes"] for pin in pins}
        for name in sorted(set(positions) - set(shapes)):
            failures.append(f"position: {name} of {args.positions} is no pin of the LEF")
        for name in sorted(set(shapes) - set(positions) - set(SUPPLY_USE)):
            failures.append(f"position: LEF pin {name} has no released place")
        moved = [name for name in positions if name in shapes
                 and (len(shapes[name]) != 1 or shapes[name][0][0] != positions[name][0]
                      or max(abs(a - b) for a, b in zip(shapes[name][0][1:], positions[name][1:])) > 1e-6)]
        for name in moved[:5]:
            failures.append(f"position: {name} is at {shapes[name]}, released at {positions[name]}")
        if len(moved) > 5:
            failures.append(f"position: {len(moved) - 5} more pins away from their released places")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} failure{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"PASS {len(pins)} pins in the written order, each on its planned edge and layer, supplies on TopMetal1"
          + (f", {len(positions)} signal pins at their released places" if args.positions else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
