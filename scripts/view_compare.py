#!/usr/bin/env python3
"""Compare the abstract and timing views of two layouts of one design."""
import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
CORNERS = ("slow", "typical", "fast")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"view_compare: {error}")


def lef_lines(path):
    return [line.rstrip() for line in read(path).splitlines() if line.strip() and not line.lstrip().startswith("#")]


def liberty_entries(path):
    """Each pin attribute and arc table of a timing view, keyed by where it sits."""
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    entries = {}
    stack = []
    arc = {}
    for token in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(((?:\s*\"[^\"]*\"\s*,?)+)\)\s*;", text):
        if token.group(1):
            group, name = token.group(1), token.group(2).strip()
            stack.append((group, name))
            if group == "timing":
                arc = {}
        elif token.group(0) == "}":
            if stack:
                stack.pop()
        else:
            pins = [name for group, name in stack if group in ("pin", "bus")]
            if not pins or stack[0][0] != "library":
                continue
            groups = [group for group, _ in stack]
            if token.group(3):
                attribute, value = token.group(3), token.group(4).strip().strip('"')
                if "timing" in groups:
                    arc[attribute] = value
                    continue
                key = ("/".join(pins), attribute)
            else:
                attribute, value = token.group(5), token.group(6)
                if "timing" not in groups:
                    continue
                table = stack[-1][0]
                key = ("/".join(pins), arc.get("related_pin", ""), arc.get("timing_type", ""),
                       arc.get("timing_sense", ""), table, attribute)
            numbers = NUMBER.findall(value)
            entries.setdefault(key, []).append([float(number) for number in numbers] if numbers else value)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="folder of the reference views")
    parser.add_argument("--second", required=True, help="folder of the views to compare")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--tolerance-abs", type=float, default=0.5, help="in the Liberty's units (ps, fF)")
    parser.add_argument("--timing-only", action="store_true", help="leave the abstracts out, as for two layouts")
    parser.add_argument("--arcs-only", action="store_true", help="compare which pin attributes and arcs exist, not their values")
    args = parser.parse_args()
    failures = 0

    # ABSTRACT
    if not args.timing_only:
        first = lef_lines(os.path.join(args.first, f"{args.design}.lef"))
        second = lef_lines(os.path.join(args.second, f"{args.design}.lef"))
        differing = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
        if differing:
            failures += 1
        print(f"{'PASS' if not differing else 'FAIL'} abstract: {len(second)} lines, {differing} differ")

    # TIMING VIEWS
    for corner in CORNERS:
        name = f"{args.design}_{corner}.lib"
        first = liberty_entries(os.path.join(args.first, name))
        second = liberty_entries(os.path.join(args.second, name))
        missing = sorted(set(first) ^ set(second))
        if args.arcs_only:
            # same_signal pairs the outputs that one register drives, which
            # follows the scan order of each netlist, not the interface.
            missing = [key for key in missing if key[-1] != "same_signal"]
            if missing or not first:
                failures += 1
            print(f"{'FAIL' if missing or not first else 'PASS'} {corner} view: {len(first)} pin attributes and arc "
                  f"tables, {len(missing)} unmatched")
            for key in missing[:5]:
                print(f"  unmatched {' '.join(key)}")
            continue
        worst = 0.0
        outside = 0
        compared = 0
        for key in sorted(set(first) & set(second)):
            if len(first[key]) != len(second[key]):
                missing.append(key)
                continue
            for old_value, new_value in zip(first[key], second[key]):
                if isinstance(old_value, str) or isinstance(new_value, str):
                    if old_value != new_value:
                        missing.append(key)
                    continue
                if len(old_value) != len(new_value):
                    missing.append(key)
                    continue
                for a, b in zip(old_value, new_value):
                    compared += 1
                    difference = abs(a - b)
                    worst = max(worst, difference)
                    if difference > max(args.tolerance_abs, abs(a) * args.tolerance_pct / 100):
                        outside += 1
        if missing or outside or compared == 0:
            failures += 1
        print(f"{'FAIL' if missing or outside or compared == 0 else 'PASS'} {corner} view: {len(first)} pin attributes "
              f"and arc tables, {len(missing)} unmatched, {compared} values, largest difference {worst:g}, "
              f"{outside} beyond {args.tolerance_pct:g}% or {args.tolerance_abs:g}")
        for key in missing[:5]:
            print(f"  unmatched {' '.join(key)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
