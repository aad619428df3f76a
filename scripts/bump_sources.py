#!/usr/bin/env python3
"""Feed points of the top's bumps for the sign-off configurations.

The bump sites form one grid at the bump pitch from the first crossing of
the VDD M9 and M8 straps. VDD takes the sites where column plus row is even
and VSS the others. A bump feeds every M9 strap of its own rail that lies
wholly under its pad, so each bump gives points along those straps every
2 um across the pad.
"""
import argparse
import re
import sys

BEGIN = "# BUMP SOURCES BEGIN (scripts/bump_sources.py writes the lines up to the end mark)"
END = "# BUMP SOURCES END"


def read_def(path):
    units = None
    die = None
    wires = {}
    net = None
    layer = None
    width = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                    layer = None
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", line):
                    layer, width = match.group(1), int(match.group(2))
                if "STRIPE" in words and layer in ("M8", "M9"):
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", line)
                    if len(points) == 1 and width == 0:
                        continue
                    if len(points) != 2:
                        sys.exit(f"unparsed stripe in {path}: {line.strip()}")
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires.setdefault((net, layer), []).append((int(x1), int(y1), int(x2), int(y2), width))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, wires


def sources(path, pitch, pad, step):
    units, die, wires = read_def(path)
    right = die[2] / units
    top = die[3] / units
    straps = {}
    for net in ("VDD", "VSS"):
        verticals = [w for w in wires.get((net, "M9"), []) if w[0] == w[2]]
        horizontals = [w for w in wires.get((net, "M8"), []) if w[1] == w[3]]
        if not verticals or not horizontals:
            sys.exit(f"{path}: {net} has no M9 or no M8 straps")
        straps[net] = (verticals, horizontals)
    first_x = min(w[0] for w in straps["VDD"][0]) / units
    first_y = min(w[1] for w in straps["VDD"][1]) / units
    offsets = int(round(pad / step / 2))
    result = {"VDD": [], "VSS": []}
    column = 0
    while first_x + column * pitch < right:
        row = 0
        while first_y + row * pitch < top:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            verticals = straps[net][0]
            x = first_x + column * pitch
            y = first_y + row * pitch
            under = sorted({w[0] for w in verticals if abs(w[0] / units - x) + w[4] / units / 2 <= pad / 2})
            if not under:
                sys.exit(f"{path}: no {net} M9 strap under the bump at ({x:.3f}, {y:.3f}) um")
            for centre in under:
                strap = [w for w in verticals if w[0] == centre]
                low = min(min(w[1], w[3]) for w in strap) / units
                high = max(max(w[1], w[3]) for w in strap) / units
                for k in range(-offsets, offsets + 1):
                    along = y + k * step
                    if low <= along <= high:
                        result[net].append((centre / units, along))
            row += 1
        column += 1
    return result


def read_sources(path):
    points = {}
    for line in open(path):
        for net in ("VDD", "VSS"):
            if line.startswith(f"sources.{net} = "):
                found = re.findall(r'\["M9",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', line)
                points[net] = [(float(x), float(y)) for x, y in found]
    if set(points) != {"VDD", "VSS"} or not all(points.values()):
        sys.exit(f"{path}: no VDD or no VSS bump sources")
    return points


def pads(points, reach):
    # Points closer than the reach belong to one pad; pads lie a pitch apart.
    groups = []
    for point in sorted(points):
        joined = [g for g in groups if any(abs(point[0] - p[0]) <= reach and abs(point[1] - p[1]) <= reach for p in g)]
        merged = [point]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return [((min(p[0] for p in g) + max(p[0] for p in g)) / 2, (min(p[1] for p in g) + max(p[1] for p in g)) / 2)
            for g in groups]


def check_sites(path, pitch, pad):
    points = read_sources(path)
    centres = {net: pads(points[net], pad / 2) for net in points}
    errors = []
    for net, other in (("VDD", "VSS"), ("VSS", "VDD")):
        for x, y in centres[net]:
            nearest_other = min(((x - a) ** 2 + (y - b) ** 2) ** 0.5 for a, b in centres[other])
            same = [((x - a) ** 2 + (y - b) ** 2) ** 0.5 for a, b in centres[net] if (a, b) != (x, y)]
            if abs(nearest_other - pitch) > pad / 2:
                errors.append(f"{net} pad at ({x:.3f}, {y:.3f}) um: nearest {other} pad {nearest_other:.3f} um away")
            if same and min(same) < pitch * 2 ** 0.5 - pad / 2:
                errors.append(f"{net} pad at ({x:.3f}, {y:.3f}) um: next {net} pad {min(same):.3f} um away")
    for error in errors[:10]:
        print(f"{path}: {error}")
    print(f"bump sites in {path}: VDD {len(centres['VDD'])} pads, VSS {len(centres['VSS'])} pads, "
          f"{len(errors)} off the alternating {pitch:g} um grid")
    return 1 if errors else 0


def toml_lines(points):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{body}]")
    lines.append(END)
    return lines


def update(path, lines):
    text = open(path).read().split("\n")
    try:
        begin = text.index(BEGIN)
        end = text.index(END)
    except ValueError:
        sys.exit(f"{path}: no bump source marks")
    text[begin:end + 1] = lines
    open(path, "w").write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--update", nargs="*", default=[], help="configurations whose marked lines are renewed")
    parser.add_argument("--check", nargs="*", default=[], help="configurations whose marked lines must match")
    parser.add_argument("--sites", nargs="*", default=[],
                        help="configurations whose pads must alternate VDD and VSS on one grid at the pitch")
    args = parser.parse_args()
    if args.sites:
        sys.exit(max(check_sites(path, args.pitch, args.pad) for path in args.sites))
    if not args.def_file:
        parser.error("a DEF file is needed unless --sites is given")
    points = sources(args.def_file, args.pitch, args.pad, args.step)
    lines = toml_lines(points)
    for path in args.update:
        update(path, lines)
    status = 0
    for path in args.check:
        text = open(path).read().split("\n")
        if BEGIN not in text or END not in text or text[text.index(BEGIN):text.index(END) + 1] != lines:
            print(f"{path}: bump sources differ from {args.def_file}")
            status = 1
    counts = ", ".join(f"{net} {len(points[net])} points" for net in points)
    print(f"bump sources from {args.def_file}: {counts}")
    if not args.update and not args.check:
        print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
