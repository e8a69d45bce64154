#!/usr/bin/env python3
# ============================================================================
# eco_untouched.py          sign-off slack of endpoints an ECO left alone
# ============================================================================

import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(text):
    sys.exit(f"eco_untouched: {text}")


def read_affected(path):
    endpoints = set()
    nets = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, _, name = line.partition(" ")
        if kind == "net":
            nets += 1
        elif kind == "endpoint" and name:
            endpoints.add(name)
        elif not line.startswith("#"):
            fail(f"{path}:{number} can't be read: {line!r}")
    if nets == 0:
        fail(f"{path} names no changed net")
    return nets, endpoints


def read_slacks(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in slacks:
            fail(f"{path}:{number} can't be read")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}:{number} has no slack")
        side = slacks[fields[1]]
        side[fields[5]] = min(value, side.get(fields[5], value))
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path} holds no slack lines")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_untouched.py AFFECTED BASE_SIGNOFF_DIR ECO_SIGNOFF_DIR")
    nets, affected = read_affected(sys.argv[1])
    base_dir, eco_dir = Path(sys.argv[2]), Path(sys.argv[3])
    print(f"nets changed {nets}, endpoints behind them {len(affected)}")
    print("%-6s %-3s %-5s %9s %9s %12s %12s %12s" % ("mode", "", "check", "endpoints", "untouched",
          "base worst", "ECO worst", "max change"))
    for mode in MODES:
        for corner in CORNERS:
            base = read_slacks(base_dir / "timing" / mode / corner / "sta.tsv")
            eco = read_slacks(eco_dir / "timing" / mode / corner / "sta.tsv")
            unknown = affected - set(eco["max"]) - set(eco["min"])
            if unknown:
                fail(f"{len(unknown)} endpoints behind the changed nets are not timed in {mode} {corner}, "
                     f"first {sorted(unknown)[0]}")
            for side, check in (("max", "setup"), ("min", "hold")):
                names = [name for name in eco[side] if name not in affected and name in base[side]]
                if not names:
                    fail(f"no untouched {check} endpoint in {mode} {corner}")
                base_worst = min(base[side][name] for name in names)
                eco_worst = min(eco[side][name] for name in names)
                change = max(abs(eco[side][name] - base[side][name]) for name in names)
                print("%-6s %-3s %-5s %9d %9d %9.1f ps %9.1f ps %9.1f ps" % (
                    mode, corner, check, len(eco[side]), len(names), 1000 * base_worst,
                    1000 * eco_worst, 1000 * change))


if __name__ == "__main__":
    main()
