#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# COLOURS
# Blue for no drop through green and yellow to red at the largest drop.
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_points(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"{path}: unreadable row {row}")
            points.append((x, y, supply - volts if not ground else volts))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static drop map from the sign-off voltage table of one net.")
    parser.add_argument("table", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--tiles", type=int, default=120, help="tiles across the picture")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    points = read_points(arguments.table, arguments.supply, arguments.ground)
    x_low = min(point[0] for point in points)
    x_high = max(point[0] for point in points)
    y_low = min(point[1] for point in points)
    y_high = max(point[1] for point in points)

    # Pins stand on the rails only, so the drop is shown in square tiles,
    # each with the largest drop of the pins in it.
    columns = arguments.tiles
    tile = max(x_high - x_low, 1e-9) / columns
    rows = max(1, int((y_high - y_low) / tile) + 1)
    drops = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - x_low) / tile))
        row = rows - 1 - min(rows - 1, int((y - y_low) / tile))
        if drops[row][column] is None or drop > drops[row][column]:
            drops[row][column] = drop
    worst = max(point[2] for point in points)
    block = max(1, arguments.width // columns)
    pixels = []
    for row in drops:
        line = []
        for drop in row:
            line.extend([(255, 255, 255) if drop is None else colour(drop / worst if worst > 0 else 0.0)] * block)
        pixels.extend([line] * block)
    write_png(arguments.out, columns * block, rows * block, pixels)
    print(f"{arguments.out}: {len(points)} pins, worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / arguments.supply:.3f}% of {arguments.supply} V)")


if __name__ == "__main__":
    sys.exit(main())
