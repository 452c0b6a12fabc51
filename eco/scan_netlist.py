#!/usr/bin/env python3
"""Write the patched synthesis with the scan flops, chain order and chain outputs of a routed netlist.

The routed netlist pairs its registers with the synthesized ones by name. Each synthesized flop takes
the routed flop's cell, its scan data from the register that precedes it in the routed chain, and its
scan enable from scan_en; each scan output takes the last register of its chain. A netlist update
then sees the scan paths, the tree and the repairs as cells that still serve.
"""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def module_body(text, path):
    start = text.find(");")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path}: no module")
    return start + 2, end


def statements(text, path):
    start, end = module_body(text, path)
    position = start
    for piece in text[start:end].split(";"):
        yield position, piece
        position += len(piece) + 1


def parse(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    assigns = {}
    for position, piece in statements(text, path):
        stripped = piece.strip()
        if not stripped or stripped.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = ASSIGN.match(piece)
        if match:
            assigns[name(match.group(1))] = name(match.group(2))
            continue
        match = STATEMENT.match(piece)
        if not match:
            sys.exit(f"FAIL {path}: unparsed statement at offset {position}: {stripped[:80]}")
        raw = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        pins = {pin: name(net) for pin, net in raw.items()}
        cells[name(match.group(2))] = (match.group(1), pins, position, len(piece), raw, match.group(2))
    return text, cells, assigns


def drivers(cells):
    driven = {}
    for cell, (master, pins, *_) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driven[net] = (cell, pin)
    return driven


def is_flop(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def root(net, cells, driven, assigns):
    """The register output or port behind buffers and delay cells, and whether it arrives inverted."""
    inverted = False
    for _ in range(64):
        net = assigns.get(net, net)
        if net not in driven:
            return ("port", net, inverted)
        cell, pin = driven[net]
        master, pins, *_ = cells[cell]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif re.match(r"sg13g2_inv", master):
            net = pins["A"]
            inverted = not inverted
        elif is_flop(master) and pin == "Q":
            return ("flop", cell, inverted)
        else:
            return ("cell", f"{cell}/{pin} ({master})", inverted)
    sys.exit(f"FAIL: no root behind {net} within 64 cells")


def verilog(token):
    """A net as the netlist wrote it, an escaped name with its closing space."""
    return f"{token} " if token.startswith("\\") else token


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, routed, routed_assigns = parse(args.routed)
    routed_driven = drivers(routed)
    text, synth, _ = parse(args.synth)

    synth_flops = {cell for cell, entry in synth.items() if is_flop(entry[0])}
    routed_flops = {cell for cell, entry in routed.items() if is_flop(entry[0])}
    if synth_flops != routed_flops:
        only_synth = sorted(synth_flops - routed_flops)[:5]
        only_routed = sorted(routed_flops - synth_flops)[:5]
        sys.exit(f"FAIL: registers differ, synthesis only {only_synth}, layout only {only_routed}")

    edits = {}
    for cell in sorted(routed_flops):
        master, pins, *_ = routed[cell]
        _, _, position, length, synth_raw, token = synth[cell]
        kind, source, inverted = root(pins["SCD"], routed, routed_driven, routed_assigns)
        if inverted:
            sys.exit(f"FAIL: scan data of {cell} arrives inverted from {source}")
        if kind == "flop":
            data = synth[source][4]["Q"]
        elif kind == "port" and source.startswith("scan_in["):
            data = source
        else:
            sys.exit(f"FAIL: scan data of {cell} comes from {kind} {source}")
        kind, enable, inverted = root(pins["SCE"], routed, routed_driven, routed_assigns)
        if kind != "port" or enable != "scan_en" or inverted:
            sys.exit(f"FAIL: scan enable of {cell} comes from {kind} {enable}")
        connections = ",\n".join(f"    .{pin}({verilog(net)})" for pin, net in synth_raw.items())
        connections += f",\n    .SCD({verilog(data)}),\n    .SCE(scan_en)"
        edits[position] = (length, f"\n  {master} {verilog(token)} (\n{connections}\n  )")

    # each scan output from the last register of its chain, through the synthesized output buffer
    synth_driven = drivers(synth)
    chains = 0
    while f"scan_out[{chains}]" in routed_assigns or f"scan_out[{chains}]" in routed_driven:
        chains += 1
    if chains == 0:
        sys.exit(f"FAIL: {args.routed} drives no scan_out[0]")
    for index in range(chains):
        port = f"scan_out[{index}]"
        kind, last, inverted = root(port, routed, routed_driven, routed_assigns)
        if kind != "flop" or inverted:
            sys.exit(f"FAIL: {port} comes from {kind} {last}")
        if port not in synth_driven:
            sys.exit(f"FAIL: the synthesis drives {port} from no cell")
        cell, _ = synth_driven[port]
        master, _, position, length, raw, token = synth[cell]
        if not re.match(r"sg13g2_buf", master):
            sys.exit(f"FAIL: the synthesis drives {port} from {master}")
        pins = dict(raw, A=synth[last][4]["Q"])
        connections = ",\n".join(f"    .{pin}({verilog(net)})" for pin, net in pins.items())
        edits[position] = (length, f"\n  {master} {verilog(token)} (\n{connections}\n  )")

    pieces = []
    last = 0
    for position in sorted(edits):
        length, replacement = edits[position]
        pieces.append(text[last:position])
        pieces.append(replacement)
        last = position + length
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"{len(routed_flops)} scan flops and {chains} scan outputs taken from {args.routed}")


main()
