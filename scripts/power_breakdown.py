#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
GROUP_ROWS = 20

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|SL|R)$")
NO_POWER_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DLL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# CLASSES
# Rows in print order. The repairs name their cells with a prefix and a
# counter, and the setup repair also rebuilds cones of logic as remap cells.
MACROS = "macros"
APART = "taps, fillers, decaps"
CLASSES = [
    MACROS,
    "flops and latches",
    "clock tree",
    "clock gates",
    "setup repair buffers",
    "setup repair logic",
    "slew repair",
    "wire length repair",
    "capacitance repair",
    "hold",
    "port buffers",
    "scan-enable buffers",
    "ties",
    "other buffers, inverters",
    "combinational",
]
NAME_CLASSES = [
    ("clock tree", re.compile(r"clkbuf_.*")),
    ("setup repair buffers", re.compile(r"(rebuffer|split)\d+")),
    ("setup repair logic", re.compile(r"remap\d+")),
    ("slew repair", re.compile(r"(load_slew|slew_buffer)\d*")),
    ("wire length repair", re.compile(r"max_length\d+")),
    ("capacitance repair", re.compile(r"max_cap\d+")),
    ("hold", re.compile(r"hold\d+")),
    ("port buffers", re.compile(r"(input|output)\d+|port_buffer_.+")),
    ("scan-enable buffers", re.compile(r"scan_enable_.+")),
]
# Flat names of this form come from a tool step. Those that no pattern
# above knows are listed, so that a new repair is not taken for logic.
GENERATED_NAME = re.compile(r"([A-Za-z][A-Za-z_]*?)_?\d+")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def number(text, path, line_number, field):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: {field} '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: {field} '{text}' is not a finite number")
    return value


# INPUTS
def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    if not lines:
        fail(f"{path}: empty, expected the header line {' '.join(HEADER)}")
    if lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header '{lines[0]}' is not '{chr(9).join(HEADER)}'")
    instances = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{line_number}: {len(fields)} fields, expected {len(HEADER)}: '{line}'")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            fail(f"{path}:{line_number}: empty instance or cell name")
        values = [number(text, path, line_number, field) for text, field in zip(fields[2:], HEADER[2:])]
        instances.append((name, cell, *values))
    return instances


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{path}: no figures.power_mw")
    return report, float(power)


def read_macro_figures(path):
    try:
        limits = tomllib.loads(read_text(path, "limits"))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    figures = limits.get("power", {}).get("macro_mw", {})
    for cell, value in figures.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: power.macro_mw.{cell} is not a number")
    return {cell: float(value) for cell, value in figures.items()}


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*')


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_text(path, "activity file").splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}:{line_number}: cannot read '{line}'")
        pin = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[pin] = (number(match.group(2), path, line_number, "toggle rate"),
                         number(match.group(3), path, line_number, "duty"))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# CLASSING
def class_of(name, cell):
    if NO_POWER_CELL.match(cell):
        return APART
    if not STANDARD_CELL.fullmatch(cell):
        return MACROS
    if SEQUENTIAL_CELL.match(cell):
        return "flops and latches"
    if cell.startswith("ICG"):
        return "clock gates"
    if "." not in name:
        for label, pattern in NAME_CLASSES:
            if pattern.fullmatch(name):
                return label
    if cell.startswith("TIE"):
        return "ties"
    if BUFFER_CELL.match(cell):
        return "other buffers, inverters"
    return "combinational"


def unit_of(name, row_class):
    if "." in name:
        return name.split(".", 1)[0]
    # A block instance is a unit of its own, the hardened slice at the top.
    if row_class == MACROS:
        return name
    return "(flat names)"


def threshold_of(cell, row_class):
    if row_class in (MACROS, APART):
        return row_class
    return THRESHOLDS.get(cell.rsplit("_", 1)[-1], "other")


def register_group(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


# TABLES
class Row:
    def __init__(self):
        self.cells = 0
        self.columns = [[] for _ in range(5)]

    def add(self, internal, switching, leakage, total, figure):
        self.cells += 1
        for column, value in zip(self.columns, (internal * 1e3, switching * 1e3, leakage * 1e3, figure,
                                                total * 1e3 + figure)):
            column.append(value)

    def sums(self):
        return [math.fsum(column) for column in self.columns]


def print_row(label, width, cells, sums, total_mw):
    print(f"{label:{width}}{cells:8d}{sums[0]:11.3f}{sums[1]:11.3f}{sums[2]:10.3f}{sums[3]:10.3f}"
          f"{sums[4]:11.3f}{100 * sums[4] / total_mw:7.1f}%")


def print_table(title, rows, order, total_mw):
    width = max([28] + [len(key) + 2 for key in rows])
    print(title)
    print(f"{'':{width}}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'macro':>10}{'total':>11}"
          f"{'share':>8}")
    cells = 0
    columns = [[] for _ in range(5)]
    for key in order + sorted(set(rows) - set(order)):
        if key not in rows:
            continue
        sums = rows[key].sums()
        print_row(key, width, rows[key].cells, sums, total_mw)
        cells += rows[key].cells
        for column, value in zip(columns, sums):
            column.append(value)
    sums = [math.fsum(column) for column in columns]
    print_row("sum", width, cells, sums, total_mw)
    print()
    return sums[4]


def print_activity(instances, classes, activity, path):
    if "clk_core" not in activity:
        fail(f"{path}: no toggle rate for the port clk_core")
    frequency = activity["clk_core"][0] / 2
    if frequency <= 0:
        fail(f"{path}: clk_core does not toggle")

    flops = []
    missing = []
    for (name, cell, *values), row_class in zip(instances, classes):
        if row_class != "flops and latches":
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or output is None:
            missing.append(name)
            continue
        clocked = clock[0] / 2 / frequency
        toggles = output[0] / frequency
        flops.append((name, values[3] * 1e3, clocked, toggles, max(0.0, clocked - toggles)))

    print(f"FLOP ACTIVITY (clk_core {frequency / 1e6:.1f} MHz from its toggle rate)")
    if not flops:
        print(f"no flop has activity on CLK and Q in {path}")
        print()
        return
    print("clocked: share of cycles with a clock edge; Q toggles: output changes a cycle;")
    print("unchanged: share of cycles clocked without a change")
    print()
    by_unit = defaultdict(list)
    by_group = defaultdict(list)
    for flop in flops:
        by_unit[unit_of(flop[0], "flops and latches")].append(flop)
        by_group[register_group(flop[0])].append(flop)

    def columns(members):
        count = len(members)
        power = math.fsum(member[1] for member in members)
        clocked, toggles, unchanged = (math.fsum(member[index] for member in members) / count for index in (2, 3, 4))
        return count, power, clocked, toggles, unchanged

    width = max([28] + [len(unit) + 2 for unit in by_unit])
    print("FLOPS BY UNIT")
    print(f"{'':{width}}{'flops':>8}{'mW':>10}{'clocked':>10}{'Q toggles':>11}{'unchanged':>11}")
    for unit in sorted(by_unit, key=lambda unit: (unit == "(flat names)", unit)):
        count, power, clocked, toggles, unchanged = columns(by_unit[unit])
        print(f"{unit:{width}}{count:8d}{power:10.3f}{clocked:10.3f}{toggles:11.3f}{unchanged:11.3f}")
    count, power, clocked, toggles, unchanged = columns(flops)
    print(f"{'all':{width}}{count:8d}{power:10.3f}{clocked:10.3f}{toggles:11.3f}{unchanged:11.3f}")
    print()

    # Groups rank by their flops' clock edges without a change, summed,
    # since that is what a tighter clock gate would save.
    ranked = sorted(by_group.items(), key=lambda item: -math.fsum(member[4] for member in item[1]))[:GROUP_ROWS]
    width = max([28] + [len(group) + 2 for group, _ in ranked])
    print(f"REGISTER GROUPS CLOCKED MOST WITHOUT A CHANGE ({GROUP_ROWS}, bit indices folded)")
    print(f"{'':{width}}{'flops':>8}{'mW':>10}{'clocked':>10}{'Q toggles':>11}{'unchanged':>11}{'edges':>9}")
    for group, members in ranked:
        count, power, clocked, toggles, unchanged = columns(members)
        print(f"{group:{width}}{count:8d}{power:10.3f}{clocked:10.3f}{toggles:11.3f}{unchanged:11.3f}"
              f"{unchanged * count:9.1f}")
    print("edges: clock edges without a change a cycle, over the group")
    if missing:
        print(f"{len(missing)} flops without activity on CLK or Q, left out: {', '.join(missing[:5])}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and threshold voltage.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the run")
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--limits", required=True, help="limits TOML with [power] macro_mw")
    parser.add_argument("--slice-report", help="report.json of the slice's run, for the slices at the top")
    parser.add_argument("--activity", help="activity/activity.tcl of the run")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    report, power_mw = read_report(arguments.report)
    figures = read_macro_figures(arguments.limits)
    if arguments.slice_report:
        slice_report, slice_mw = read_report(arguments.slice_report)
        figures[slice_report.get("top", "svb_slice")] = slice_mw
    activity = read_activity(arguments.activity) if arguments.activity else None

    classes = [class_of(name, cell) for name, cell, *_ in instances]
    by_class = defaultdict(Row)
    by_unit = defaultdict(Row)
    by_threshold = defaultdict(Row)
    unknown = defaultdict(int)
    for (name, cell, internal, switching, leakage, total), row_class in zip(instances, classes):
        figure = 0.0
        if row_class == MACROS:
            if cell not in figures:
                hint = "" if arguments.slice_report else " (a slice needs --slice-report)"
                fail(f"{arguments.instances}: macro {name} of {cell} has no power figure in "
                     f"{arguments.limits}{hint}")
            figure = figures[cell]
        for table, key in ((by_class, row_class), (by_unit, unit_of(name, row_class)),
                           (by_threshold, threshold_of(cell, row_class))):
            table[key].add(internal, switching, leakage, total, figure)
        match = GENERATED_NAME.fullmatch(name)
        if row_class in ("combinational", "other buffers, inverters") and match:
            unknown[match.group(1)] += 1

    print(f"POWER OF {report.get('name', '?')} ({arguments.instances})")
    print("Power in mW. The macro column holds the specification's figure for each macro, which the total includes.")
    print()
    class_sum = print_table("BY CLASS", by_class, CLASSES + [APART], power_mw)
    units = sorted(key for key in by_unit if key != "(flat names)") + ["(flat names)"]
    unit_sum = print_table("BY UNIT", by_unit, units, power_mw)
    threshold_sum = print_table("BY THRESHOLD VOLTAGE", by_threshold,
                                ["LVT", "SLVT", "RVT", "other", MACROS, APART], power_mw)
    if unknown:
        names = ", ".join(f"{prefix}* ({count})" for prefix, count in sorted(unknown.items()))
        print(f"generated names that no class knows, counted by cell: {names}")
        print()
    if activity is not None:
        print_activity(instances, classes, activity, arguments.activity)

    print(f"power_mw of {arguments.report}: {power_mw:.3f}, sum {class_sum:.3f}, "
          f"difference {class_sum - power_mw:+.4f} mW")
    for table_sum in (class_sum, unit_sum, threshold_sum):
        if abs(table_sum - power_mw) > TOLERANCE_MW:
            fail(f"the instances and macro figures sum to {table_sum:.3f} mW, "
                 f"not the report's {power_mw:.3f} mW (tolerance {TOLERANCE_MW} mW)")


if __name__ == "__main__":
    main()
