#!/usr/bin/env python3
# ============================================================================
# power_groups.py          sign-off power groups of one or more runs
# ============================================================================

import json
import sys

GROUPS = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
    ("pad_power_mw", "pads"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]


def read_figures(path):
    report = json.load(open(path))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"power_groups: {path} has no figures")
    missing = [key for key, _ in GROUPS if not isinstance(figures.get(key), (int, float))]
    if missing:
        sys.exit(f"power_groups: {path} lacks {', '.join(missing)}")
    return figures


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, separator, path = argument.partition("=")
        if not separator or not label or not path:
            sys.exit(f"power_groups: argument {argument!r} is not LABEL=report.json")
        runs.append((label, read_figures(path)))
    if not runs:
        sys.exit("usage: power_groups.py LABEL=build/signoff/qdec/report.json [LABEL=...]")

    # Group rows, mW
    print("%-16s" % "group" + "".join("%12s" % label for label, _ in runs))
    for key, name in GROUPS:
        print("%-16s" % name + "".join("%12.3f" % figures[key] for _, figures in runs))


if __name__ == "__main__":
    main()
