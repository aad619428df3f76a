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
    lines = [f"# Goals no worse than the sign-off run of {name}.",
             f"# Written by scripts/eco_goals.py from that run's report.json.", ""]
    for figure, bound in GOALS:
        if figure not in figures or not isinstance(figures[figure], (int, float)):
            raise SystemExit(f"eco_goals: the frozen run gives no figure {figure}")
        value = figures[figure]
        # Sign-off gives the drop to 1 uV and works the percentage from
        # that, so the bound allows one count: at the release 1.2 top the
        # worst point, which the ECO does not touch, read 10.557 mV against
        # the frozen run's 10.556 mV.
        if figure == "ir_drop_pct":
            millivolts = figures.get("ir_drop_mv")
            if not isinstance(millivolts, (int, float)) or millivolts <= 0:
                raise SystemExit("eco_goals: the frozen run gives no figure ir_drop_mv")
            value = round(value + 0.001 * value / millivolts, 6)
        lines += ["[[goal]]", f'figure = "{figure}"', f"{bound} = {value!r}", ""]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
