# ============================================================================
# faults.py          hand-off views with one file spoilt
# ============================================================================

import re
import shutil
import sys
from pathlib import Path


def lef_m8(views):
    text = (views / "qdec.lef").read_text()
    spoilt, count = re.subn(r"^(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  0 0 1.2 1.2 ;\n", text, count=1, flags=re.M)
    return "qdec.lef", spoilt, count, "FAIL  qdec.lef has shapes on M8"


def lib_pg_pin(views):
    text = (views / "qdec_TT.lib").read_text()
    spoilt, count = re.subn(r'^ *pg_pin\("VSS"\) \{\n(?: +[^\n]*\n)*? +\}\n', "", text, count=1, flags=re.M)
    return "qdec_TT.lib", spoilt, count, "FAIL  qdec_TT.lib has no pg_pin VSS"


# The sum of the cell areas, which the model writer gives
def lib_area(views):
    text = (views / "qdec_FF.lib").read_text()
    spoilt, count = re.subn(r"^( *area : )[0-9.]+;", r"\g<1>19909.018;", text, count=1, flags=re.M)
    return "qdec_FF.lib", spoilt, count, "FAIL  qdec_FF.lib area is not the die area"


# A reference pin on a register that the netlist does not hold
def sdc_unmatched(views):
    text = (views / "qdec_func.sdc").read_text()
    spoilt, count = re.subn(r"(-reference_pin \[get_pins \{)([^}/]+)(/CLK\}\])", r"\1\2_missing\3", text, count=1)
    return "qdec_func.sdc", spoilt, count, "FAIL  qdec_func.sdc does not read back cleanly"


def sdc_source(views):
    text = (views / "qdec_shift.sdc").read_text()
    spoilt, count = re.subn(r"^(current_design qdec\n)", r"\1source /opt/signoff/sdc.tcl\n", text, count=1, flags=re.M)
    return "qdec_shift.sdc", spoilt, count, "FAIL  qdec_shift.sdc sources another file"


# The early model's rising clock-to-output of one output 20 ps later at every load
def early_later(views):
    text = (views / "qdec_SS_early.lib").read_text()
    pattern = (r'(pin\("egress_data\[0\]"\) \{\n.*?timing_type : rising_edge;\n'
               r'.*?cell_rise\(\w+\) \{\n.*?values\(")([^"]+)')
    spoilt, count = re.subn(pattern, lambda m: m.group(1) + ",".join(f"{float(value) + 20:.5f}"
                                                                   for value in m.group(2).split(",")),
                            text, count=1, flags=re.S)
    return ("qdec_SS_early.lib", spoilt, count,
            "FAIL  qdec_SS_early.lib egress_data[0] rise is +20.0 ps from the block's earliest arrival")


# Another run named, which the check passes over, and one clock figure 0.1 ps later
def figures_value(views):
    lines = (views / "integration_figures.rst").read_text().splitlines(keepends=True)
    count = start = 0
    for start, line in enumerate(lines):
        if line.startswith(".. Run: "):
            lines[start] = ".. Run: another run\n"
            count += 1
        elif line.startswith(".. begin clock arrival"):
            break
    changed = None
    for number in range(start, len(lines)):
        match = re.match(r'^(   ".*?", "``\w+``", "\d+", ")([0-9.]+)(".*)$', lines[number], re.S)
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + 0.1:.1f}{match.group(3)}"
            changed = number + 1
            break
    count = count if changed else 0
    return ("integration_figures.rst", "".join(lines), count,
            f"FAIL  integration_figures.rst differs from the committed tables at line {changed}")


CASES = {case.__name__: case for case in (lef_m8, lib_pg_pin, lib_area, sdc_unmatched, sdc_source, early_later,
                                          figures_value)}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        print(f"usage: faults.py {{{'|'.join(CASES)}}} VIEWS OUTPUT_FOLDER", file=sys.stderr)
        return 2
    case, views, output = CASES[sys.argv[1]], Path(sys.argv[2]).resolve(), Path(sys.argv[3])

    name, spoilt, count, expected = case(views)
    if count != 1:
        print(f"faults.py: {views / name} has nothing that {case.__name__} can spoil", file=sys.stderr)
        return 1

    shutil.rmtree(output, ignore_errors=True)
    (output / "views").mkdir(parents=True)
    for path in sorted(views.iterdir()):
        if path.name != name:
            (output / "views" / path.name).symlink_to(path)
    (output / "views" / name).write_text(spoilt)
    (output / "expected").write_text(expected + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
