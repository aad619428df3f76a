#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    raise SystemExit(f"whole_drop: {message}")


def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        power = checks["power"]
        ir = checks["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power and ir checks to read ({error})")
    if ir.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check ended as {ir.get('status')}")
    workload = None
    for item in power.get("items", []):
        found = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and found:
            workload = found.group(1)
    if workload is None:
        fail(f"{path}: the power check names no workload run")
    return workload, " ".join(power.get("notes", []))


def read_drops(run, rail, supply):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = volts if rail == "VSS" else supply - volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: unreadable ({error})")
    if not points:
        fail(f"{path}: no points")
    return points


def read_macro_size(lef):
    try:
        text = Path(lef).read_text()
    except OSError as error:
        fail(f"{lef}: {error}")
    found = re.search(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        fail(f"{lef}: no MACRO with a SIZE")
    return found.group(1), float(found.group(2)), float(found.group(3))


def read_outlines(def_file, master, width, height):
    outlines = {}
    units = None
    inside = False
    try:
        with open(def_file) as handle:
            for line in handle:
                if units is None:
                    found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                    if found:
                        units = float(found.group(1))
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     line)
                    if found and found.group(2) == master:
                        name, _, x, y, orient = found.groups()
                        x0, y0 = float(x) / units, float(y) / units
                        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
                        outlines[name] = (x0, y0, x0 + across, y0 + up)
    except (OSError, TypeError, ZeroDivisionError) as error:
        fail(f"{def_file}: unreadable ({error})")
    if not outlines:
        fail(f"{def_file}: no placed {master}")
    return outlines


def main():
    parser = argparse.ArgumentParser(
        description="Static drop of each rail as the design sees it: the slice's own drop added to the top's "
                    "drop under each slice, scaled from the measured power to the power of the limit.")
    parser.add_argument("--slice", required=True, help="the slice's own sign-off run folder")
    parser.add_argument("--top", required=True, action="append", metavar="LABEL=FOLDER",
                        help="a sign-off run folder of the top; may be given more than once")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the slices' places")
    parser.add_argument("--lef", required=True, help="the slice's LEF abstract, for its size")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the power-virus power")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    arguments = parser.parse_args()

    master, width, height = read_macro_size(arguments.lef)
    outlines = read_outlines(arguments.def_file, master, width, height)

    # Sign-off's ir check solves at the power of the power check's workload
    # run. Every run must be that run, and the top's must count the slices.
    slice_workload, _ = read_report(arguments.slice)
    tops = []
    for entry in arguments.top:
        label, separator, folder = entry.partition("=")
        if not separator or not label or not folder:
            fail(f"--top {entry}: give LABEL=FOLDER")
        workload, notes = read_report(folder)
        if workload != slice_workload:
            fail(f"{folder}: power from the run {workload}, the slice's from {slice_workload}")
        if f"each {master} counts with" not in notes:
            fail(f"{folder}: the top's power leaves out the power of the {master} instances")
        tops.append((label, folder))

    print(f"Drops at the power of the run {slice_workload}, times {arguments.scale:g}, "
          f"against {arguments.limit:g}% of {arguments.supply:g} V")
    print(f"{'run':<10} {'rail':<5} {'slice':<10} {'top':>7} {'own':>7} {'sum':>7} {'scaled':>7}")
    worst = {}
    for rail in RAILS:
        own = 100 * max(drop for _, _, drop in read_drops(arguments.slice, rail, arguments.supply)) / arguments.supply
        for label, folder in tops:
            points = read_drops(folder, rail, arguments.supply)
            # The top's own cells see the top's drop alone.
            top = 100 * max(drop for _, _, drop in points) / arguments.supply
            worst[(label, rail)] = max(worst.get((label, rail), 0.0), arguments.scale * top)
            print(f"{label:<10} {rail:<5} {'anywhere':<10} {top:6.3f}% {0.0:6.3f}% {top:6.3f}% {arguments.scale * top:6.3f}%")
            for name, (x0, y0, x1, y1) in sorted(outlines.items()):
                under = [drop for x, y, drop in points if x0 <= x <= x1 and y0 <= y <= y1]
                if not under:
                    fail(f"{folder}: no point of the {rail} map lies on {name}")
                top = 100 * max(under) / arguments.supply
                scaled = arguments.scale * (top + own)
                worst[(label, rail)] = max(worst.get((label, rail), 0.0), scaled)
                print(f"{label:<10} {rail:<5} {name:<10} {top:6.3f}% {own:6.3f}% {top + own:6.3f}% {scaled:6.3f}%")

    over = [key for key, value in worst.items() if value > arguments.limit]
    for label, _ in tops:
        print(f"{label}: worst " + ", ".join(f"{rail} {worst[(label, rail)]:.3f}%" for rail in RAILS))
    if over:
        print("FAIL " + ", ".join(f"{label} {rail}" for label, rail in over) + f" over {arguments.limit:g}%")
        return 1
    print(f"PASS every rail within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
