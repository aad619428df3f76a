#!/usr/bin/env python3
"""Compare the outline and pins of a block's abstract with another's.

A drop-in for the same chip slot keeps the outline, every pin's name,
direction and use, the order in which the pins stand in the abstract, and
each pin's shapes with their layers. Supply pins are compared like the rest.
The comparison fails on the first difference of each kind, and on an
abstract that holds no macro or no pin.
"""
import argparse
import re
import sys


def read_macro(path, name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"lef_pins: {error}")
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"lef_pins: {path} holds no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"lef_pins: macro {name} in {path} has no SIZE")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise SystemExit(f"lef_pins: pin {pin_name} in {path} has a shape without a layer")
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
        if not shapes:
            raise SystemExit(f"lef_pins: pin {pin_name} in {path} has no shape")
        pins.append((pin_name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                     sorted(shapes)))
    if not pins:
        raise SystemExit(f"lef_pins: macro {name} in {path} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract that the chip was built against")
    parser.add_argument("candidate", help="the abstract that must drop into the same slot")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    reference_size, reference = read_macro(args.reference, args.macro)
    candidate_size, candidate = read_macro(args.candidate, args.macro)
    failures = []
    if reference_size != candidate_size:
        failures.append(f"outline {candidate_size[0]} by {candidate_size[1]} um, not {reference_size[0]} by {reference_size[1]}")
    names = [pin[0] for pin in reference]
    candidate_names = [pin[0] for pin in candidate]
    if sorted(names) != sorted(candidate_names):
        missing = sorted(set(names) - set(candidate_names))
        extra = sorted(set(candidate_names) - set(names))
        failures.append(f"pins differ: {len(missing)} missing (such as {missing[:3]}), {len(extra)} added (such as {extra[:3]})")
    elif names != candidate_names:
        first = next(index for index, (a, b) in enumerate(zip(names, candidate_names)) if a != b)
        failures.append(f"pin order differs from pin {first}: {candidate_names[first]} where {names[first]} stands")
    by_name = {pin[0]: pin for pin in candidate}
    moved = [pin for pin in reference if pin[0] in by_name and pin != by_name[pin[0]]]
    for pin in moved[:5]:
        other = by_name[pin[0]]
        if pin[1:3] != other[1:3]:
            failures.append(f"pin {pin[0]} is {other[1]} {other[2]}, not {pin[1]} {pin[2]}")
        else:
            failures.append(f"pin {pin[0]} has shapes {other[3][:2]}, not {pin[3][:2]}")
    if len(moved) > 5:
        failures.append(f"and {len(moved) - 5} more pins whose shapes or kind differ")
    layers = sorted({shape[0] for pin in reference for shape in pin[3]})
    if failures:
        for failure in failures:
            print(f"FAIL {args.macro}: {failure}")
        return 1
    print(f"PASS {args.macro}: outline {reference_size[0]} by {reference_size[1]} um and {len(reference)} pins "
          f"equal in order, kind, layers ({' '.join(layers)}) and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
