#!/usr/bin/env python3
"""Count a flat netlist's cells and registers by unit.

    unit_cells.py NETLIST.v [--depth N] [--top NAME]

A cell's unit is the first N levels of its instance name (u_merger, or
u_merger.u_gather at --depth 2); cells without a unit prefix count as
"(top)". Registers are cells whose master name starts with DFF, SDF or
DLL. Memories and hardened blocks count as cells. The script stops with
an error when it finds no cell at all.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    units = [part for part in parts[:-1] if part.startswith("u_") or part.startswith("g_")][:depth]
    return ".".join(units) if units else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()
    cells = collections.Counter()
    registers = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name, args.depth)
            cells[unit] += 1
            if master.startswith(("DFF", "SDF", "DLL")):
                registers[unit] += 1
    if not cells:
        sys.exit(f"unit_cells: no cells found in {args.netlist}")
    print(f"{'unit':40s} {'cells':>8s} {'registers':>10s}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {count:8d} {registers[unit]:10d}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(registers.values()):10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
