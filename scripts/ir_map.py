#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import tomllib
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


# LEGEND FONT
# Five by seven glyphs for the scale's labels.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    " ": ["00000"] * 7,
}


def draw_text(pixels, left, top, text, scale, ink):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                for dy in range(scale):
                    for dx in range(scale):
                        y = top + row * scale + dy
                        x = left + (index * 6 + column) * scale + dx
                        if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                            pixels[y][x] = ink


def scale_top(worst_percent, limit_percent):
    # The bar ends at the first whole number of ticks above both the worst
    # drop and the limit, with a tick of 1, 2, 2.5 or 5 times a power of ten
    # and at most six ticks.
    target = max(worst_percent, limit_percent) * 1.05
    power = 10.0 ** math.floor(math.log10(target / 6))
    for factor in (1, 2, 2.5, 5, 10):
        tick = factor * power
        if math.ceil(target / tick - 1e-9) <= 6:
            return math.ceil(target / tick - 1e-9) * tick, tick
    return 6 * 10 * power, 10 * power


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
    parser.add_argument("--limits", required=True, help="limits file whose [limits] ir_drop_pct is the rail's limit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    points = read_points(arguments.table, arguments.supply, arguments.ground)
    with open(arguments.limits, "rb") as handle:
        try:
            arguments.limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        except (KeyError, TypeError, ValueError, tomllib.TOMLDecodeError):
            raise SystemExit(f"{arguments.limits}: no [limits] ir_drop_pct")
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
    worst_percent = 100 * worst / arguments.supply
    top_percent, tick_percent = scale_top(worst_percent, arguments.limit)
    block = max(1, arguments.width // columns)
    pixels = []
    for row in drops:
        line = []
        for drop in row:
            if drop is None:
                line.extend([(255, 255, 255)] * block)
            else:
                line.extend([colour(min(1.0, 100 * drop / arguments.supply / top_percent))] * block)
        pixels.extend([list(line) for _ in range(block)])

    # SCALE
    # A bar in percent of the supply beside the map, the rail's limit marked
    # by a black line across it.
    map_height = len(pixels)
    bar_left = columns * block + 16
    bar_width = 18
    label_scale = 2
    legend_width = bar_width + 8 + 18 * 6 * label_scale
    margin = 8
    height = max(map_height, 80) + 2 * margin
    canvas = [[(255, 255, 255)] * (bar_left + legend_width) for _ in range(height)]
    for y, line in enumerate(pixels):
        canvas[y + margin][:len(line)] = line
    bar_bottom = margin + map_height - 1
    span = map_height - 1

    def bar_y(percent):
        return bar_bottom - round(span * percent / top_percent)

    for y in range(margin, bar_bottom + 1):
        shade = colour((bar_bottom - y) / span)
        for x in range(bar_left, bar_left + bar_width):
            canvas[y][x] = shade
    ticks = int(round(top_percent / tick_percent))
    for tick in range(ticks + 1):
        percent = tick * tick_percent
        y = bar_y(percent)
        for x in range(bar_left + bar_width, bar_left + bar_width + 5):
            canvas[y][x] = (0, 0, 0)
        draw_text(canvas, bar_left + bar_width + 8, y - 7, f"{round(percent, 4):g}%", label_scale, (0, 0, 0))
    y = bar_y(arguments.limit)
    for x in range(bar_left - 6, bar_left + bar_width + 5):
        for dy in (-1, 0, 1):
            if 0 <= y + dy < height:
                canvas[y + dy][x] = (0, 0, 0)
    label = f"limit {arguments.limit:g}%"
    draw_text(canvas, bar_left + bar_width + 8 + 6 * label_scale * 6, y - 7, label, label_scale, (0, 0, 0))
    pixels = canvas
    write_png(arguments.out, len(pixels[0]), len(pixels), pixels)
    print(f"{arguments.out}: {len(points)} pins, worst drop {1000 * worst:.2f} mV "
          f"({worst_percent:.3f}% of {arguments.supply} V, limit {arguments.limit:g}%), scale 0 to {top_percent:g}%")


if __name__ == "__main__":
    sys.exit(main())
