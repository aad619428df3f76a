#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M2", "M3", "M4", "M5")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SPARE = re.compile(r"^(eco_spare_\d+)_(\w+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    direction, width, size = {}, {}, {}
    for path in paths:
        layer = macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and words[1:2] in ([layer], [macro]):
                    layer = macro = None
                elif layer and words[0] == "DIRECTION":
                    direction[layer] = words[1]
                elif layer and words[0] == "WIDTH":
                    width[layer] = float(words[1])
                elif macro and words[0] == "SIZE":
                    size[macro] = (float(words[1]), float(words[3]))
    return direction, width, size


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, direction):
    units = None
    tracks = defaultdict(list)
    cells = []
    wires = []
    used = set()
    section = None
    with open(path) as deffile:
        body = []
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                wanted = "Y" if direction.get(layer) == "HORIZONTAL" else "X"
                if layer in LAYERS and axis == wanted:
                    tracks[layer].extend(start + index * step for index in range(count))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section, body = words[0], []
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    cells = list(components(body))
                else:
                    wires.extend(routes(body, section == "SPECIALNETS"))
                if section == "NETS":
                    used = spare_uses(body)
                section = None
            elif section:
                body.append(line)
    if units is None:
        fail(f"{path} has no UNITS line")
    return units, {layer: sorted(set(values)) for layer, values in tracks.items()}, cells, wires, used


def components(lines):
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 3 or not words[1].startswith("eco_spare_"):
            continue
        where = POINT.search(statement)
        status = next((word for word in words if word in ("FIXED", "PLACED", "FIRM", "COVER")), None)
        if where is None or status is None:
            fail(f"unplaced spare cell {words[1]}")
        orient = statement[where.end():].split()[0]
        yield words[1], words[2], int(where.group(1)), int(where.group(2)), orient, status


# A spare on any net but its cluster's tie-low net is in use.
def spare_uses(lines):
    used = set()
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 2 or re.match(r"eco_spare_\d+_low$", words[1]):
            continue
        used.update(re.findall(r"\(\s*(eco_spare_\d+_\w+)\s+\S+\s*\)", statement))
    return used


def routes(lines, special):
    for statement in statements(lines):
        # The clusters' own tie nets give way to an ECO that uses their pins.
        if statement.split()[1].startswith("eco_spare_"):
            continue
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = None
            if special and len(words) > 1 and words[1].isdigit():
                width = int(words[1])
            points = []
            previous = None
            for match in POINT.finditer(part):
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                previous = (x, y)
                points.append(previous)
            if not points:
                continue
            tail = part[part.rfind(")") + 1:].split()
            via = tail[0] if tail and tail[0] not in ("+", ";") and not tail[0].startswith("(") else None
            for first, second in zip(points, points[1:]):
                yield layer, width, first, second
            if via:
                numbers = re.match(r"VIA(\d)(\d)", via)
                if numbers:
                    for level in numbers.groups():
                        yield f"M{level}", None, points[-1], points[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, nargs="+", help="technology and cell LEF")
    parser.add_argument("--margin", type=float, default=2.0, help="um around each cluster")
    parser.add_argument("--list", help="write the spare list here")
    args = parser.parse_args()

    direction, width, size = read_lef(args.lef)
    units, tracks, cells, wires, used = read_def(args.def_file, direction)
    if not cells:
        fail(f"{args.def_file} holds no spare cell")
    for layer in LAYERS:
        if not tracks.get(layer):
            fail(f"{args.def_file} has no {layer} tracks")

    # CLUSTER WINDOWS
    margin = round(args.margin * units)
    boxes = {}
    for name, master, x, y, orient, status in cells:
        match = SPARE.match(name)
        if not match or master not in size:
            fail(f"spare cell {name} ({master}) is not named by cluster and role or has no LEF size")
        right = x + round(size[master][0] * units)
        top = y + round(size[master][1] * units)
        box = boxes.setdefault(match.group(1), [x, y, right, top])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], right), max(box[3], top)
    origins = {cluster: (box[0], box[1]) for cluster, box in boxes.items()}
    for box in boxes.values():
        box[0] -= margin
        box[1] -= margin
        box[2] += margin
        box[3] += margin
    bucket = 10 * units
    buckets = defaultdict(list)
    for cluster, (x0, y0, x1, y1) in boxes.items():
        for column in range(x0 // bucket, x1 // bucket + 1):
            for line in range(y0 // bucket, y1 // bucket + 1):
                buckets[(column, line)].append(cluster)

    # BLOCKED TRACKS
    # A wire or via blocks every track of its layer that a minimum-width wire
    # on it would touch, inside the window.
    blocked = {(cluster, layer): set() for cluster in boxes for layer in LAYERS}
    for layer, wire_width, first, second in wires:
        if layer not in LAYERS:
            continue
        half = (wire_width if wire_width is not None else round(width[layer] * units)) / 2
        half += width[layer] * units / 2
        left, right = min(first[0], second[0]), max(first[0], second[0])
        bottom, top = min(first[1], second[1]), max(first[1], second[1])
        horizontal = direction[layer] == "HORIZONTAL"
        near = set()
        for column in range(int(left - half) // bucket, int(right + half) // bucket + 1):
            for line in range(int(bottom - half) // bucket, int(top + half) // bucket + 1):
                near.update(buckets.get((column, line), ()))
        for cluster in near:
            x0, y0, x1, y1 = boxes[cluster]
            if right + half < x0 or left - half > x1 or top + half < y0 or bottom - half > y1:
                continue
            low, high = (bottom - half, top + half) if horizontal else (left - half, right + half)
            low, high = (max(low, y0 - 1), min(high, y1 + 1)) if horizontal else (max(low, x0 - 1), min(high, x1 + 1))
            for track in tracks[layer]:
                if low < track < high:
                    blocked[(cluster, layer)].add(track)

    print(f"{'cluster':14} {'x um':>8} {'y um':>8} " + " ".join(f"{layer + ' free':>12}" for layer in LAYERS))
    shares = defaultdict(list)
    for cluster in sorted(boxes):
        x0, y0, x1, y1 = boxes[cluster]
        row = [f"{cluster:14} {origins[cluster][0] / units:8.3f} {origins[cluster][1] / units:8.3f}"]
        for layer in LAYERS:
            low, high = (y0, y1) if direction[layer] == "HORIZONTAL" else (x0, x1)
            inside = [track for track in tracks[layer] if low <= track <= high]
            free = len(inside) - len(blocked[(cluster, layer)])
            shares[layer].append(free / len(inside))
            row.append(f"{free:5d} of {len(inside):3d}")
        print(" ".join(row))
    print("least free share " + " ".join(f"{layer} {100 * min(shares[layer]):.0f}%" for layer in LAYERS))
    print(f"{len(boxes)} clusters, {len(cells)} spare cells, window {args.margin} um around each, "
          "tracks free of other nets' wires and vias")

    if args.list:
        with open(args.list, "w") as listing:
            listing.write("instance cell x_um y_um orient status use\n")
            for name, master, x, y, orient, status in sorted(cells):
                use = "used" if name in used else "free"
                listing.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} {status} {use}\n")
    print(f"{len(used)} spare cells in use")


if __name__ == "__main__":
    main()
