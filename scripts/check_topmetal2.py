#!/usr/bin/env python3
# =============================================================================
# check_topmetal2.py : no shape on TopMetal2 in a layout
# =============================================================================

import argparse
import os
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

LAYER_NAME = "TopMetal2"


class CheckError(Exception):
    pass


# Layer number and mapped datatypes of a layer in the kit's map
def layer_map(name):
    kit_map = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    if not kit_map.exists():
        raise CheckError(f"{kit_map} is missing")
    numbers   = set()
    datatypes = set()
    for line in kit_map.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and (fields[0] == name or fields[1] == f"{name}/PIN"):
            numbers.add(int(fields[2]))
            datatypes.add(int(fields[3]))
    if len(numbers) != 1:
        raise CheckError(f"{name} maps to {sorted(numbers) or 'nothing'} in {kit_map}")
    return numbers.pop(), datatypes


# A TopMetal1 strap at the top and one TopMetal2 box a level below
def write_defect(path, layer, strap_layer):
    layout     = db.Layout()
    layout.dbu = 0.001
    top        = layout.create_cell("whitchurch_fdc")
    child      = layout.create_cell("landing_pad")
    child.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 5000, 10000))
    top.shapes(layout.layer(strap_layer, 0)).insert(db.Box(0, 0, 3600, 100000))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(20000, 20000))))
    layout.write(str(path))
    print(f"defect: {path} with one {LAYER_NAME} box in landing_pad")


def count_shapes(path, layer, top_name):
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} top cells in {path}; name one with --top")
        top = tops[0]

    # Every datatype of the layer, each shape counted once per placement
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[info.datatype] = counts.get(info.datatype, 0) + shapes
    return top.name, counts


def main():
    parser = argparse.ArgumentParser(description=f"Fail on any {LAYER_NAME} shape under the top cell.")
    parser.add_argument("gds", nargs="?", default=os.environ.get("FDC_CHECK_GDS"),
                        help="layout to check; default $FDC_CHECK_GDS")
    parser.add_argument("--top", help="top cell, when the layout has more than one")
    parser.add_argument("--defect", action="store_true",
                        help="write a small layout with one TopMetal2 box to the given path and check it")
    arguments = parser.parse_args()

    try:
        if not arguments.gds:
            raise CheckError("no layout given")
        if db is None:
            raise CheckError("the klayout module is missing; run with $PYTHON_EXE")
        layer, mapped = layer_map(LAYER_NAME)
        path  = Path(arguments.gds)
        if arguments.defect:
            path.parent.mkdir(parents=True, exist_ok=True)
            write_defect(path, layer, layer_map("TopMetal1")[0])
        if not path.exists():
            raise CheckError(f"{path} is missing")
        top, counts = count_shapes(path, layer, arguments.top)
    except CheckError as error:
        print(f"FAIL topmetal2: {error}")
        return 2
    except RuntimeError as error:
        print(f"FAIL topmetal2: cannot read the layout: {error}")
        return 2

    print(f"layout {path}, top cell {top}, {LAYER_NAME} is layer {layer}")
    for datatype in sorted(mapped | set(counts)):
        print(f"  {LAYER_NAME} {layer}/{datatype}: {counts.get(datatype, 0)} shapes")
    total = sum(counts.values())
    if total:
        print(f"FAIL topmetal2: {total} shapes on {LAYER_NAME} under {top}")
        return 1
    print(f"PASS topmetal2: no shape on {LAYER_NAME} under {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
