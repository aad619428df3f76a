#!/usr/bin/env python3
"""Write a copy of a block's abstract with one pin moved by one track.

The bad input of the drop-in pin comparison: the first pin of the macro
has its shapes moved by 0.048 um along the edge it stands on."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
if not pin:
    raise SystemExit(f"moved_pin: no pin in {source}")


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    # Pins on the south or north edge move in x, the others in y.
    if abs(y1 - y0) > abs(x1 - x0):
        x0, x1 = x0 + 0.048, x1 + 0.048
    else:
        y0, y1 = y0 + 0.048, y1 + 0.048
    return f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, pin.group(2))
if body == pin.group(2):
    raise SystemExit(f"moved_pin: pin {pin.group(1)} has no RECT")
open(target, "w").write(text[:pin.start(2)] + body + text[pin.end(2):])
print(f"moved pin {pin.group(1)} by 0.048 um")
