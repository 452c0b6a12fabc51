#!/usr/bin/env python3
"""Write a parent netlist that holds one instance of a block, with the block's ports, from the block's netlist."""
import argparse
import re
import sys

DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--module', required=True, help="the block's module")
    parser.add_argument('--top', required=True, help="the parent's module")
    parser.add_argument('--instance', default='u_block')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ports = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if re.match(rf'^\s*module\s+{re.escape(args.module)}\b', line):
                inside = True
            elif inside and re.match(r'^\s*endmodule\b', line):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or '').replace(' ', ''), match.group(3)))
    if not ports:
        raise SystemExit(f'{args.netlist}: no ports of module {args.module}')

    with open(args.out, 'w') as out:
        out.write(f'module {args.top} ({", ".join(name for _, _, name in ports)});\n')
        for direction, width, name in ports:
            out.write(f'  {direction} {width + " " if width else ""}{name};\n')
        out.write(f'\n  {args.module} {args.instance} (\n')
        out.write(',\n'.join(f'    .{name}({name})' for _, _, name in ports))
        out.write('\n  );\nendmodule\n')
    print(f'{args.out}: {len(ports)} ports')
    return 0


if __name__ == '__main__':
    sys.exit(main())
