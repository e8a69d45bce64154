#!/usr/bin/env python3
# ============================================================================
# design.py          design description of the patched tree
# ============================================================================
"""Writes the design description of the ECO copy.

The sign-off command reads every path of a design description from the
project's root, and the bench reads its cases from +cases. The sources, the
bench, its data, the specification and the model are therefore named inside
the tree, and every run gets the tree's case folder. The flow entries keep the
checkout's files, which the ECO stage reads.

    design.py TREE OUTPUT
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: design.py TREE OUTPUT\n")
        return 2
    tree, output = sys.argv[1].rstrip("/"), sys.argv[2]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    def inside(path):
        moved = tree + "/" + path
        if not os.path.exists(moved):
            raise SystemExit("design.py: %s is not in the tree" % moved)
        return moved

    # sources, bench and references
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    # one case folder for every run
    cases = [path for path in bench["data"] if path.endswith("/tests/cases")]
    if len(cases) != 1:
        raise SystemExit("design.py: the bench data name no tests/cases folder")
    bench["plusargs"] = ["%s +cases=%s" % (entry, cases[0]) for entry in bench["plusargs"]]

    with open(output + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(output + ".new", output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
