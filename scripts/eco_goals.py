#!/usr/bin/env python3
"""Write the ECO run's goals from the frozen top's sign-off figures."""
import json
import sys

# Figure, bound, and whether the ECO may not go below (min) or above (max).
GOALS = [
    ("setup_slack_ns", "min"),
    ("hold_slack_ns", "min"),
    ("ir_drop_pct", "max"),
    ("router_violations", "max"),
    ("drc_violations", "max"),
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_goals.py FROZEN_REPORT_JSON OUT_TOML")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        figures = report["figures"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"eco_goals: {sys.argv[1]}: {error}")
    lines = [f"# The ECO's goals, no worse than the frozen run of {name}.",
             f"# Written by scripts/eco_goals.py from {sys.argv[1]}.", ""]
    for figure, bound in GOALS:
        if figure not in figures or not isinstance(figures[figure], (int, float)):
            raise SystemExit(f"eco_goals: the frozen run gives no figure {figure}")
        lines += ["[[goal]]", f'figure = "{figure}"', f"{bound} = {figures[figure]!r}", ""]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
