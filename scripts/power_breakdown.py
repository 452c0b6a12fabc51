#!/usr/bin/env python3
"""Power of a layout by group, by unit and by clock buffer size, from sign-off's power instance table."""
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfr")
GATE = "sg13g2_slgcp_1"
SWITCHING_W = 3e-6
CLOCK_BUFFER = re.compile(r"clkbuf")
MACROS = [
    ("message banks", re.compile(r"u_ports\.u_msg_ram_\d\.u_macro$")),
    ("frame FIFOs", re.compile(r"u_rx_[ab]\.u_fifo_ram\.u_macro$")),
    ("link-context table", re.compile(r"u_redundancy\.u_ctx_ram\.u_macro$")),
    ("port table and fragment banks", re.compile(r"(u_ports\.u_port_ram|u_reassembly\.u_frag_ram_\d)\.u_macro$")),
]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_gated_flops(path):
    """Flops whose clock pin is reached from a clock gate's output through buffers only."""
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")
    cells = {}
    pins = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = instance.match(statement.strip("\n"))
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2).lstrip("\\").strip()
        cells[name] = match.group(1)
        pins[name] = {key: net.strip().lstrip("\\") for key, net in pin.findall(match.group(3))}
    if not cells:
        fail(f"{path}: no cell instances read")
    driver = {}
    for name, connections in pins.items():
        cell = cells[name]
        for key in ("X", "GCLK", "Y"):
            if key in connections and (cell.startswith("sg13g2_buf") or cell == GATE):
                driver[connections[key]] = name
    gated = set()
    for name, cell in cells.items():
        if not FLOP.match(cell):
            continue
        net = pins[name].get("CLK")
        seen = 0
        while net in driver and seen < 64:
            source = driver[net]
            if cells[source] == GATE:
                gated.add(name)
                break
            net = pins[source].get("A")
            seen += 1
    return set(name for name, cell in cells.items() if FLOP.match(cell)), gated


# the specification's plan groups, by the instance names of their flops and clock gates
PLAN_GROUPS = [
    ("staging words", re.compile(r"^u_rx_[ab]\.u_staging\.(stage_|g_stage_slot|u_write_slot_gate|write_slot)")),
    ("staging records and sequence numbers", re.compile(r"^u_rx_[ab]\.u_staging\.(records|sequences|g_record_entry|accept)")),
    ("front end reader and network side", re.compile(r"^u_rx_[ab]\.(u_reader|u_net_side)\.")),
    ("reassembly copy unit, fragment streams, key copies", re.compile(r"^u_reassembly\.(u_copy|u_stream_[ab]|key_copy|u_key_gate)")),
    ("reassembly extents", re.compile(r"^u_reassembly\.u_extents\.")),
    ("reassembly match, groups and engine registers", re.compile(r"^u_reassembly\.")),
    ("port streams", re.compile(r"^u_ports\.u_stream_[abr]\.")),
    ("host read", re.compile(r"^u_host_read\.")),
    ("redundancy manager, register port, time base copies",
     re.compile(r"^(u_redundancy\.|u_reg_port\.|time_|u_\w*time_gate)")),
]


def plan_group(name):
    return next((label for label, pattern in PLAN_GROUPS if pattern.search(name)), None)


def register_power(rows):
    """Power of the flops and clock gates of each plan group, and of the clock tree and the SRAMs."""
    groups = collections.defaultdict(float)
    for name, cell, internal, switching, leakage, power in rows:
        if FLOP.match(cell) or cell == GATE:
            label = plan_group(name)
            if label:
                groups[label] += power
        elif CLOCK_BUFFER.match(name):
            groups["clock tree buffers"] += power
        elif any(pattern.search(name) for _, pattern in MACROS):
            groups["SRAMs"] += power
    return groups


def unit_of(name):
    parts = name.split(".")
    if parts[0] in ("u_rx_a", "u_rx_b", "u_reassembly", "u_ports") and len(parts) > 2:
        unit = ".".join(parts[:2])
        return "u_reassembly.group" if unit.startswith("u_reassembly.group") else unit
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="the layout's netlist, to count flops behind a gate")
    parser.add_argument("--label", default="layout")
    parser.add_argument("--before", help="the instance table of the earlier layout, for a table of savings")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    total = sum(row[5] for row in rows)
    groups = collections.OrderedDict((key, [0, 0.0]) for key in [
        "flops over 3 uW", "flops at 3 uW or less", "clock tree buffers", "clock gates",
        *[label for label, _ in MACROS], "other logic and data buffers"])
    units = collections.defaultdict(lambda: [0, 0.0])
    buffers = collections.defaultdict(lambda: [0, 0, 0.0])

    for name, cell, internal, switching, leakage, power in rows:
        if FLOP.match(cell):
            key = "flops over 3 uW" if power > SWITCHING_W else "flops at 3 uW or less"
            if power > SWITCHING_W:
                units[unit_of(name)][0] += 1
                units[unit_of(name)][1] += power
        elif CLOCK_BUFFER.match(name):
            key = "clock tree buffers"
            buffers[cell][0] += 1
            buffers[cell][1] += power > 1e-6
            buffers[cell][2] += power
        elif cell == GATE:
            key = "clock gates"
        else:
            key = next((label for label, pattern in MACROS if pattern.search(name)), "other logic and data buffers")
        groups[key][0] += 1
        groups[key][1] += power

    print(f"{args.label}: {total * 1e3:.2f} mW in {len(rows)} instances")
    print()
    print(f"{'group':40s}{'instances':>10s}{'mW':>8s}")
    for key, (count, power) in groups.items():
        print(f"{key:40s}{count:10d}{power * 1e3:8.2f}")
    print()
    print(f"{'clock buffer':20s}{'cells':>8s}{'switching':>10s}{'mW':>8s}")
    for cell in sorted(buffers):
        count, switching, power = buffers[cell]
        print(f"{cell:20s}{count:8d}{switching:10d}{power * 1e3:8.2f}")
    print()
    print(f"{'unit, flops over 3 uW':40s}{'flops':>8s}{'mW':>8s}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:40s}{count:8d}{power * 1e3:8.2f}")

    if args.before:
        before_rows = read_instances(args.before)
        before = register_power(before_rows)
        after = register_power(rows)
        before_total = sum(row[5] for row in before_rows)
        print()
        print(f"{'flops and gates by plan group':54s}{'before':>8s}{'after':>8s}{'saved':>8s}")
        labels = [label for label, _ in PLAN_GROUPS] + ["clock tree buffers", "SRAMs"]
        for label in labels:
            print(f"{label:54s}{before[label] * 1e3:8.2f}{after[label] * 1e3:8.2f}{(before[label] - after[label]) * 1e3:8.2f}")
        print(f"{'total':54s}{before_total * 1e3:8.2f}{total * 1e3:8.2f}{(before_total - total) * 1e3:8.2f}")

    if args.netlist:
        flops, gated = read_gated_flops(args.netlist)
        print()
        print(f"flops behind a clock gate: {len(gated)} of {len(flops)} ({100.0 * len(gated) / len(flops):.1f}%)")


if __name__ == "__main__":
    main()
