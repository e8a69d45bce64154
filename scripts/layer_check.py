# ============================================================================
# layer_check.py          no shape above M7 in a GDS
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KIT_LAYERS = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt"
TOP_METAL  = 7
PAD_LAYER  = "Pad"


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Removed layers from the kit's layer map
# ----------------------------------------------------------------------------

# V7 joins M7 to M8, so a via layer goes from V7 up and a metal from M8 up
def above_top(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        number = int(match.group(2))
        return number > TOP_METAL if match.group(1) == "M" else number >= TOP_METAL
    return name == PAD_LAYER


def removed_layers(tech_path):
    root = ElementTree.parse(tech_path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise ValueError(f"no layer map in {tech_path}")
    removed = {}
    for name, layer, datatype in entries:
        base = name.split(".")[0]
        if above_top(base):
            removed.setdefault(int(layer), {"base": base, "datatypes": {}})
            removed[int(layer)]["datatypes"][int(datatype)] = name
    return removed


# ----------------------------------------------------------------------------
# Shape counts
# ----------------------------------------------------------------------------

def count_in_tree(top, index):
    count = 0
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.SAll
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def count_in_cells(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def main():
    parser = argparse.ArgumentParser(description="Fail on any GDS shape above M7.")
    parser.add_argument("gds")
    parser.add_argument("--top", default="qdec")
    parser.add_argument("--tech", default=KIT_LAYERS, help="KLayout technology file with the kit's layer map")
    options = parser.parse_args()

    try:
        removed = removed_layers(options.tech)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        fail(f"could not read the layer map: {error}")
    wanted = {"M8", "V7", "V8", "M9"}
    missing = wanted - {entry["base"] for entry in removed.values()}
    if missing:
        fail(f"layer map of {options.tech} lacks {', '.join(sorted(missing))}")

    layout = kdb.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:
        fail(f"could not read {options.gds}: {error}")
    top = layout.cell(options.top)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"no cell {options.top} in {options.gds} (top cells: {names})")
    if top.bbox().empty():
        fail(f"cell {options.top} in {options.gds} holds no shape at all")

    # Every datatype of a removed layer number is counted, also those the map does not name
    rows = {}
    for layer, entry in removed.items():
        for datatype, name in entry["datatypes"].items():
            rows[(layer, datatype)] = [name, 0, 0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in removed:
            continue
        row = rows.setdefault((info.layer, info.datatype), [removed[info.layer]["base"], 0, 0])
        row[1] += count_in_tree(top, index)
        row[2] += count_in_cells(layout, index)

    print(f"layer_check: {options.gds}, top cell {options.top}, layer numbers from {options.tech}")
    print(f"{'Layer':<10} {'GDS':>7} {'in ' + options.top:>12} {'in file':>10}")
    for (layer, datatype), (name, flat, stored) in sorted(rows.items()):
        print(f"{name:<10} {f'{layer}/{datatype}':>7} {flat:>12} {stored:>10}")
    mapped = {entry["base"] for entry in removed.values()}
    if PAD_LAYER not in mapped:
        print(f"{PAD_LAYER} has no GDS number in the layer map and is not counted")

    found = [f"{name} {layer}/{datatype}: {flat} in {options.top}, {stored} in the file"
             for (layer, datatype), (name, flat, stored) in sorted(rows.items()) if flat or stored]
    layers = ", ".join(sorted(mapped, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 99)))
    if found:
        print(f"FAIL  shapes above M{TOP_METAL}: " + "; ".join(found))
        return 1
    print(f"PASS  no shape on {layers} ({len(rows)} layer/datatype pairs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
