# ============================================================================
# liberty_view.py          supply pins and die area of a block model
# ============================================================================

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"liberty_view: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Finish a model written by write_timing_model.")
    parser.add_argument("model", help="Liberty file as the timing tool wrote it")
    parser.add_argument("output", help="finished Liberty file")
    parser.add_argument("--area", type=float, required=True, help="die area in um2")
    parser.add_argument("--comment", default="", help="text of the library comment")
    args = parser.parse_args()

    with open(args.model) as stream:
        text = stream.read()

    # ------------------------------------------------------------------------
    # Library header
    # ------------------------------------------------------------------------

    match = re.search(r"^( *)nom_voltage *: *([0-9.]+) *;\n", text, re.M)
    if not match:
        fail(f"{args.model} has no nom_voltage")
    indent, voltage = match.group(1), float(match.group(2))
    voltage_maps = f"{indent}voltage_map (VDD, {voltage:.2f});\n{indent}voltage_map (VSS, 0.00);\n"
    text = text[:match.end()] + voltage_maps + text[match.end():]

    text, count = re.subn(r'^( *comment *: *)"[^"\n]*" *;', lambda m: f'{m.group(1)}"{args.comment}";',
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.model} has no library comment")

    # ------------------------------------------------------------------------
    # Cell area
    # ------------------------------------------------------------------------

    # The writer leaves out the semicolon after the area, and gives the sum of the cell areas
    text, count = re.subn(r"^( *)area *: *[0-9.eE+-]+ *;? *$", lambda m: f"{m.group(1)}area : {args.area:.3f};",
                          text, flags=re.M)
    if count != 1:
        fail(f"{args.model} has {count} area attributes, not one")

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------

    for name, pg_type in SUPPLIES.items():
        pattern = re.compile(r'^( *)pin\("' + name + r'"\) \{\n(?:\1  [^\n]*\n)*?\1\}\n', re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{args.model} has {len(found)} pins {name}, not one")
        text = pattern.sub(lambda m: f'{m.group(1)}pg_pin("{name}") {{\n'
                                     f"{m.group(1)}  voltage_name : {name};\n"
                                     f"{m.group(1)}  pg_type : {pg_type};\n"
                                     f"{m.group(1)}}}\n", text)

    # Every signal pin, including bus bits, is related to both supplies
    text, count = re.subn(r'^( *)(pin\("[^"]+"\) \{\n)( *)(direction : [a-z]+;\n)',
                          lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}{m.group(4)}"
                                    f"{m.group(3)}related_power_pin : VDD;\n"
                                    f"{m.group(3)}related_ground_pin : VSS;\n",
                          text, flags=re.M)
    if count == 0:
        fail(f"{args.model} has no signal pin")

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
