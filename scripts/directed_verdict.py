#!/usr/bin/env python3
"""Judge directed testbench logs against the list of known misses.

Every case must print one verdict line and every log must end its run
with a DIRECTED verdict. A case on the list for this grade must fail, so
a mend that makes it pass shows up, and every other case must pass.
"""
import argparse
import re
import sys
from pathlib import Path


def read_misses(path, grade):
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            sys.exit(f"{path}:{number}: expected bench, case, grades and reason")
        bench, case, grades, reason = fields
        if grade in grades.split(","):
            misses[(bench, case)] = reason
    return misses


def read_log(path):
    cases = {}
    verdict = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"case (\S+): (pass|FAIL)\b(.*)", line)
        if match:
            cases[match.group(1)] = (match.group(2), match.group(3).strip())
        match = re.match(r"DIRECTED (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
    return cases, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    misses = read_misses(args.misses, args.grade)
    errors = 0
    seen = set()
    for log in args.logs:
        bench = Path(log).stem
        cases, verdict = read_log(log)
        if verdict is None or not cases:
            print(f"{bench}: the run did not finish (no verdict line)")
            errors += 1
            continue
        for case, (result, detail) in sorted(cases.items()):
            key = (bench, case)
            seen.add(key)
            if key in misses:
                if result == "pass":
                    print(f"{bench} {case}: passes but is listed as a known miss")
                    errors += 1
                else:
                    print(f"{bench} {case}: known miss, {detail}")
            elif result == "FAIL":
                print(f"{bench} {case}: FAIL {detail}")
                errors += 1
            else:
                print(f"{bench} {case}: pass")
    for key in sorted(set(misses) - seen):
        if key[0] in {Path(log).stem for log in args.logs}:
            print(f"{key[0]} {key[1]}: listed as a known miss but not run")
            errors += 1
    print(f"DIRECTED {args.grade} {'PASS' if errors == 0 else 'FAIL'} ({errors} errors)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
