#!/usr/bin/env python3
# ============================================================================
# power_classes.py          workload power of the sign-off run by cell class
# ============================================================================
"""Sums the per-instance power table that the sign-off power check writes
(power/instances.tsv in its output folder) by class of cell, for one or more
runs side by side, in mW.

    power_classes.py LABEL=build/signoff/qdec/power/instances.tsv [LABEL=...]

The classes follow the items of release 1.1: the four register groups that
gained a clock gate, the hand-off payload, the posterior-store pipeline, hold
buffers, and the clock network. An instance falls in the first class whose
rule it matches. A line that can't be read, a table without its header or a
class rule that matches nothing in every table stops the script with an error.
"""

import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

CLASSES = [
    ("macros", "SRAM macros", lambda name, cell: re.match(r"^fake(ram|regfile)", cell)),
    ("clock_buffers", "clock tree buffers and dummy loads",
     lambda name, cell: re.match(r"^(clkbuf|clkload|delaybuf)", name)),
    ("clock_gates", "clock gates", lambda name, cell: cell.startswith("ICG")),
    ("hold_buffers", "hold buffers", lambda name, cell: re.match(r"^hold\d+$", name)),
    ("gated_groups", "registers of the four groups gated in 1.1",
     lambda name, cell: REGISTER.match(cell) and re.match(
         r"^(u_bp\.u_syndrome\.bits|u_ssf\.u_sequencer\.(pending|scheduled)|u_bp\.schedule_word|"
         r"u_ssf\.u_argmax\.alive)\[", name)),
    ("handoff_payload", "hand-off payload registers",
     lambda name, cell: REGISTER.match(cell) and name.startswith("u_handoff.ho_")),
    ("store_pipeline", "posterior-store pipeline registers",
     lambda name, cell: REGISTER.match(cell) and name.startswith("u_bp.u_store.")
     and ".g_used.word[" not in name),
    ("other_registers", "other registers", lambda name, cell: REGISTER.match(cell)),
    ("logic", "other standard cells", lambda name, cell: True),
]


def read_table(path):
    sums = {key: [0.0, 0] for key, _, _ in CLASSES}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_classes: {path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_classes: {path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                power = float(fields[total_column])
            except ValueError:
                sys.exit(f"power_classes: {path}:{number}: power {fields[total_column]!r} is not a number")
            name = fields[0].replace("\\", "")
            for key, _, rule in CLASSES:
                if rule(name, fields[1]):
                    sums[key][0] += power * 1e3
                    sums[key][1] += 1
                    break
    return sums


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit(__doc__)
    runs = []
    for argument in arguments:
        label, path = argument.split("=", 1)
        runs.append((label, read_table(path)))
    for key, _, _ in CLASSES:
        if key != "logic" and not any(sums[key][1] for _, sums in runs):
            sys.exit(f"power_classes: no instance of class {key} in any table")
    width = max(len(text) for _, text, _ in CLASSES)
    head = f"{'class':<{width}}" + "".join(f" {label + ' mW':>12} {'cells':>8}" for label, _ in runs)
    print(head)
    totals = [0.0] * len(runs)
    for key, text, _ in CLASSES:
        row = f"{text:<{width}}"
        for index, (_, sums) in enumerate(runs):
            row += f" {sums[key][0]:12.3f} {sums[key][1]:8d}"
            totals[index] += sums[key][0]
        print(row)
    print(f"{'total':<{width}}" + "".join(f" {total:12.3f} {'':>8}" for total in totals))


if __name__ == "__main__":
    main(sys.argv[1:])
