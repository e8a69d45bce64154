# ============================================================================
# early_model.py          earliest clock-to-output model of the block
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The late table at the model's own load gives the latest arrival exactly, so a
# larger difference means the arrivals were taken under other conditions
TOLERANCE = 0.5
CLOCKED = ("rising_edge", "falling_edge")

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name):
        return self.attributes.get(name, "").strip('"')


# ----------------------------------------------------------------------------
# Liberty as the timing tool writes it
# ----------------------------------------------------------------------------

def parse(lines, source):
    root = Group("", "", -1)
    stack = [root]
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise LibertyError(f"{source} line {number + 1}: unbalanced brace")
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex[match.group(1)] = (match.group(2), number)
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise LibertyError(f"{source} line {number + 1}: not read: {line.strip()}")
    if len(stack) != 1:
        raise LibertyError(f"{source}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{source} holds {len(libraries)} libraries, not one")
    return libraries[0]


def read_liberty(path):
    lines = Path(path).read_text().splitlines()
    return lines, parse(lines, path)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").strip()) if value]


def pins(group):
    found = {}
    for child in group.children:
        if child.kind == "pin":
            found[child.name] = child
        found.update(pins(child))
    return found


def cell_pins(library, cell):
    cells = [group for group in library.groups("cell") if group.name == cell]
    if len(cells) != 1:
        raise LibertyError(f"library {library.name} holds {len(cells)} cells {cell}, not one")
    return pins(cells[0])


# Index and values of a table, or no index for a scalar
def table(timing, kind):
    groups = timing.groups(kind)
    if len(groups) != 1 or "values" not in groups[0].complex:
        return None
    index = groups[0].complex.get("index_1")
    return (numbers(index[0]) if index else None), numbers(groups[0].complex["values"][0])


def interpolate(axis, values, point):
    if axis is None or len(axis) == 1:
        return values[0]
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def clocked_arcs(pin):
    return [timing for timing in pin.groups("timing") if timing.attribute("timing_type") in CLOCKED]


# Table value at the model's own load, the pin capacitance
def own_load_value(pin, timing, rise_fall):
    found = table(timing, f"cell_{rise_fall}")
    if found is None:
        return None
    return interpolate(found[0], found[1], float(pin.attribute("capacitance") or 0.0))


# ----------------------------------------------------------------------------
# Block arrivals
# ----------------------------------------------------------------------------

# One line a port, arc and transition: port, max or min, rise or fall, clock, ps
def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines()):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("max", "min") or fields[2] not in ("rise", "fall"):
            raise LibertyError(f"{path} line {number + 1}: not a port arrival: {line}")
        port, arc, rise_fall, clock, value = fields
        if clock != "none":
            arrivals[(port, arc, rise_fall)] = (clock, float(value))
    return arrivals


# ----------------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------------

def early_model(lines, library, arrivals, name, comment):
    lines = list(lines)
    shifts = []
    for port, pin in sorted(cell_pins(library, "qdec").items()):
        if pin.attribute("direction") != "output":
            continue
        arcs = clocked_arcs(pin)
        measured = any((port, arc, rise_fall) in arrivals for arc in ("max", "min") for rise_fall in ("rise", "fall"))
        if not arcs:
            if measured:
                raise LibertyError(f"output {port} has arrivals in the block but no clock-to-output arc in the model")
            continue
        if len(arcs) > 1:
            raise LibertyError(f"output {port} has {len(arcs)} clock-to-output arcs, and the arrivals are per port")
        timing = arcs[0]
        clock = timing.attribute("related_pin")
        for rise_fall in ("rise", "fall"):
            late = own_load_value(pin, timing, rise_fall)
            if late is None:
                continue
            latest = arrivals.get((port, "max", rise_fall))
            earliest = arrivals.get((port, "min", rise_fall))
            if latest is None or earliest is None:
                raise LibertyError(f"output {port} {rise_fall} has no latest or no earliest arrival in the block")
            for figure in (latest, earliest):
                if figure[0] != clock:
                    raise LibertyError(f"output {port} {rise_fall} is timed on {figure[0]}, the model on {clock}")
            if abs(late - latest[1]) > TOLERANCE:
                raise LibertyError(f"output {port} {rise_fall}: the model gives {late:.2f} ps at its own load, "
                                   f"the block {latest[1]:.2f} ps")
            shift = earliest[1] - late
            group = timing.groups(f"cell_{rise_fall}")[0]
            text, number = group.complex["values"]
            values = [value + shift for value in numbers(text)]
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'
            shifts.append(-shift)
    if not shifts:
        raise LibertyError("the model has no clock-to-output arc")

    # Library name and comment
    header = library.line
    lines[header], count = re.subn(r"^(\s*library\s*\(\s*)[^\s)]+(\s*\))", rf"\g<1>{name}\g<2>", lines[header])
    if count != 1:
        raise LibertyError("no library name")
    comment_found = False
    for number in range(header + 1, len(lines)):
        lines[number], count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"', lambda m: f'{m.group(1)}"{comment}"',
                                       lines[number])
        if count:
            comment_found = True
            break
    if not comment_found:
        raise LibertyError("no library comment")
    return lines, shifts


def main():
    parser = argparse.ArgumentParser(description="Write the earliest clock-to-output model from the latest one.")
    parser.add_argument("model", help="late model, finished")
    parser.add_argument("arrivals", help="latest and earliest arrival at every output, at zero load")
    parser.add_argument("output", help="early model")
    parser.add_argument("--comment", default="", help="text of the library comment")
    args = parser.parse_args()

    name = Path(args.output).name.removesuffix(".lib")
    try:
        lines, library = read_liberty(args.model)
        lines, shifts = early_model(lines, library, read_arrivals(args.arrivals), name, args.comment)
    except (LibertyError, OSError) as error:
        print(f"early_model: error: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"early_model: {name}.lib, {len(shifts)} clock-to-output tables "
          f"{min(shifts):.1f} to {max(shifts):.1f} ps before the latest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
