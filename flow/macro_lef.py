#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The supply bars of the 128x64 register file start 0.048 um from its pin
# edge, which leaves no end-of-line room for the M4 wire into a pin. The
# view pulls the bars' ends back to 0.096 um, as in the 64x64 register file.
PIN_EDGE_CLEARANCE = 0.096


def pull_back(text, width):
    out = []
    supply = False
    layer = ""
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*PIN\s+(VDD|VSS)\b", line):
            supply = True
        elif re.match(r"\s*END\s+(VDD|VSS)\b", line):
            supply = False
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*RECT\s+)([\d.]+)(\s+)([\d.]+)(\s+)([\d.]+)(\s+[\d.]+\s*;.*)", line, re.S)
        if supply and layer == "M4" and match:
            left = max(float(match.group(2)), PIN_EDGE_CLEARANCE)
            right = min(float(match.group(6)), width - PIN_EDGE_CLEARANCE)
            line = f"{match.group(1)}{left:.3f}{match.group(3)}{match.group(4)}{match.group(5)}{right:.3f}{match.group(7)}"
        out.append(line)
    return "".join(out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lef.py SOURCE_LEF OUTPUT_LEF")
    text = Path(sys.argv[1]).read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    Path(sys.argv[2]).write_text(pull_back(text, width))
    print(f"{Path(sys.argv[2]).name}: supply bars {PIN_EDGE_CLEARANCE} um from the edges")


if __name__ == "__main__":
    main()
