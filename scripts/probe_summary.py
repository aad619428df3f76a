#!/usr/bin/env python3
"""Summarise the rate probe: every column of each random mix, and those
that refuse more cycles than their bound or two in a row.

Each log must hold column lines and end with a DIRECTED verdict, or the
summary fails.
"""
import re
import sys
from pathlib import Path

COLUMN = re.compile(r"(\S+) seed (\d+): \d+ strings, \d+ beats in \d+ cycles, \d+ buffers, "
                    r"(\d+) refused cycles \(at most (\d+)\), longest stretch (\d+)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: probe_summary.py GRADE LOG...")
    grade = sys.argv[1]
    status = 0
    for log in sys.argv[2:]:
        text = Path(log).read_text(errors="replace")
        columns = [m.groups() for m in COLUMN.finditer(text)]
        if not columns or not re.search(r"^DIRECTED (PASS|FAIL)", text, re.M):
            print(f"{log}: no column lines or no verdict, the run did not finish")
            status = 1
            continue
        failing = [(seed, int(refused), int(stretch)) for _, seed, refused, bound, stretch in columns
                   if int(refused) > int(bound) or int(stretch) > 1]
        mix = columns[0][0]
        listed = ", ".join(f"seed {seed}: {refused} refused, {stretch} in a row" for seed, refused, stretch in failing)
        print(f"{grade} ps {mix}: {len(columns)} columns, {len(failing)} over their bound"
              + (f" ({listed})" if listed else ""))
    sys.exit(status)


if __name__ == "__main__":
    main()
