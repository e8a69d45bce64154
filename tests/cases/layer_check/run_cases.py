# ============================================================================
# run_cases.py          small GDS files for the layer check
# ============================================================================

import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

ROOT  = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "layer_check.py"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def clean_layout(top_name="qdec"):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
    child = layout.create_cell("cell")
    child.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 400, 72))
    child.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 2304, 9000))
    child.shapes(layout.layer(70, 2)).insert(kdb.Text("VDD", 100, 100))
    top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(0, 0)))
    top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(4000, 0)))
    return layout, top


def m8_box():
    layout, top = clean_layout()
    top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 800, 800))
    return layout


# A label two levels down, placed four times by an array
def m9_label_deep():
    layout, top = clean_layout()
    middle = layout.create_cell("middle")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(90, 2)).insert(kdb.Text("VSS", 0, 0))
    middle.insert(kdb.CellInstArray(leaf.cell_index(), kdb.Trans(0, 0), kdb.Vector(1000, 0), kdb.Vector(0, 1000), 2, 2))
    top.insert(kdb.CellInstArray(middle.cell_index(), kdb.Trans(0, 20000)))
    return layout


# A datatype that the kit's map does not name
def v8_other_datatype():
    layout, top = clean_layout()
    path = kdb.Path([kdb.Point(0, 0), kdb.Point(4000, 0)], 200)
    top.shapes(layout.layer(85, 7)).insert(path)
    return layout


# A cell that no instance places is still in the file
def v7_unplaced_cell():
    layout, top = clean_layout()
    spare = layout.create_cell("spare")
    spare.shapes(layout.layer(75, 0)).insert(kdb.Polygon(kdb.Box(0, 0, 288, 288)))
    return layout


def other_top():
    return clean_layout("other")[0]


def empty_top():
    layout = kdb.Layout()
    layout.create_cell("qdec")
    return layout


# ----------------------------------------------------------------------------
# Cases and expected verdicts
# ----------------------------------------------------------------------------

CASES = [
    ("clean",             lambda: clean_layout()[0], "PASS  no shape on"),
    ("m8_box",            m8_box,                    "FAIL  shapes above M7: M8 80/0: 1 in qdec, 1 in the file"),
    ("m9_label_deep",     m9_label_deep,             "FAIL  shapes above M7: M9.LABEL 90/2: 4 in qdec, 1 in the file"),
    ("v8_other_datatype", v8_other_datatype,         "FAIL  shapes above M7: V8 85/7: 1 in qdec, 1 in the file"),
    ("v7_unplaced_cell",  v7_unplaced_cell,          "FAIL  shapes above M7: V7 75/0: 0 in qdec, 1 in the file"),
    ("other_top",         other_top,                 "FAIL  no cell qdec"),
    ("empty_top",         empty_top,                 "FAIL  cell qdec"),
    ("truncated",         None,                      "FAIL  could not read"),
    ("missing",           None,                      "FAIL  could not read"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: run_cases.py OUTPUT_FOLDER")
        return 2
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    for name, build, expected in CASES:
        if build is not None:
            build().write(str(folder / f"{name}.gds"))
    clean = (folder / "clean.gds").read_bytes()
    (folder / "truncated.gds").write_bytes(clean[: len(clean) // 2])
    (folder / "missing.gds").unlink(missing_ok=True)

    wrong = 0
    for name, build, expected in CASES:
        run = subprocess.run([sys.executable, str(CHECK), str(folder / f"{name}.gds")],
                             capture_output=True, text=True, timeout=60)
        lines = run.stdout.splitlines()
        verdict = next((line for line in lines if line.startswith(("PASS", "FAIL"))), "no verdict")
        passed = expected.startswith("PASS")
        right = (run.returncode == 0) == passed and verdict.startswith(expected)
        wrong += not right
        print(f"{'ok' if right else 'WRONG':<6} {name:<18} exit {run.returncode}  {verdict}")
        if not right:
            print(f"       expected: {expected}")
            print(run.stdout + run.stderr)

    print(f"layer check cases: {len(CASES) - wrong} of {len(CASES)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
