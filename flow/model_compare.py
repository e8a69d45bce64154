# ============================================================================
# model_compare.py          block port timing against the written models
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}
TOLERANCE = 3.0


def fail(message):
    print(f"model_compare: error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces")


def pin_group(text, port):
    match = re.search(r'^ *pin\("' + re.escape(port) + r'"\) \{', text, re.M)
    if not match:
        fail(f"no pin {port}")
    return group_body(text, match.start())


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def interpolate(axis, values, point):
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


# Model value of one arc: a scalar constraint, or the delay table at the load
def model_value(pin, clock, arc, rise_fall, load):
    table_name = {"setup": "constraint", "hold": "constraint", "max": "cell", "min": "cell"}[arc]
    for timing in re.finditer(r"timing\(\) \{", pin):
        body = group_body(pin, timing.start())
        if f'related_pin : "{clock}";' not in body or f"timing_type : {ARC_TYPES[arc]};" not in body:
            continue
        group = f"{rise_fall}_{table_name}" if table_name == "constraint" else f"cell_{rise_fall}"
        match = re.search(group + r"\([^)]*\) \{([^}]*)\}", body)
        if not match:
            return None
        values = numbers(re.search(r'values\("([^"]*)"\)', match.group(1)).group(1))
        index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
        if not index:
            return values[0]
        return interpolate(numbers(index.group(1)), values, load)
    return None


def pin_load(sdc, port):
    match = re.search(r"^set_load -pin_load ([0-9.]+) \[get_ports \{" + re.escape(port) + r"\}\]", sdc, re.M)
    return float(match.group(1)) if match else 0.0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The late model is held against the block's latest timing and the early model
# against its earliest. Both carry the same setup and hold arcs.
HELD = {"setup": ("late", "early"), "hold": ("late", "early"), "max": ("late",), "min": ("early",)}


def compare(handoff, work):
    rows = {}
    sdc = (handoff / "qdec_func.sdc").read_text()
    for corner in CORNERS:
        libraries = {}
        for kind, name in (("late", f"qdec_{corner}.lib"), ("early", f"qdec_{corner}_early.lib")):
            if not (handoff / name).exists():
                fail(f"{handoff / name} is missing")
            libraries[kind] = (handoff / name).read_text()
        block_file = work / f"qdec_{corner}_block.txt"
        if not block_file.exists():
            fail(f"{block_file} is missing")
        for line in block_file.read_text().splitlines():
            port, arc, rise_fall, clock, value = line.split()
            if clock == "none":
                continue
            entry = rows.setdefault((port, arc), {"clock": clock}).setdefault(corner, {})
            pick = min if arc == "min" else max
            block_figure = float(value)
            entry["block"] = pick(entry.get("block", block_figure), block_figure)
            for kind, library in libraries.items():
                pin = pin_group(library, port)
                capacitance = float(re.search(r"capacitance : ([0-9.]+);", pin).group(1))
                model_figure = model_value(pin, clock, arc, rise_fall, pin_load(sdc, port) + capacitance)
                if model_figure is not None:
                    entry[kind] = pick(entry.get(kind, model_figure), model_figure)
    return rows


def table(rows):
    header = ["Port", "Arc", "Clock"]
    for corner in CORNERS:
        header += [f"{corner} block", f"{corner} late", f"{corner} early"]
    lines = [header]
    over = []
    for (port, arc), entry in rows.items():
        line = [port, arc, entry["clock"]]
        for corner in CORNERS:
            figures = entry.get(corner, {})
            block = figures.get("block")
            line.append("-" if block is None else f"{block:.1f}")
            for kind in ("late", "early"):
                model = figures.get(kind)
                line.append("-" if model is None else f"{model:.1f}")
                if block is None or kind not in HELD[arc]:
                    continue
                if model is None or abs(model - block) > TOLERANCE:
                    difference = "no arc" if model is None else f"{model - block:+.1f}"
                    over.append(f"{corner} {port} {arc}: block {block:.1f}, {kind} model {difference}")
        lines.append(line)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    for line in lines[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n", over


def main():
    parser = argparse.ArgumentParser(description="Compare the block's port timing with its models.")
    parser.add_argument("handoff", type=Path, help="folder of the hand-off views")
    parser.add_argument("work", type=Path, help="folder of the block figures")
    parser.add_argument("output", type=Path, help="table in reStructuredText")
    args = parser.parse_args()

    text, over = table(compare(args.handoff, args.work))
    args.output.write_text(text)
    print(text, end="")
    for line in over:
        print(f"DIFF  {line}")


if __name__ == "__main__":
    main()
