#!/usr/bin/env python3
# =============================================================================
# check_keepout.py : no Metal1 to Metal3 in the keep-out of a layout
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]


class CheckError(Exception):
    pass


# Layer numbers of the checked layers in the kit's map
def layer_numbers():
    kit_map = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    if not kit_map.exists():
        raise CheckError(f"{kit_map} is missing")
    numbers = {}
    for line in kit_map.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] in LAYERS:
            numbers[fields[0]] = int(fields[2])
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        raise CheckError(f"{', '.join(missing)} not in {kit_map}")
    return numbers


# Die from the DEF, in um
def die_area(def_path):
    text  = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area  = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise CheckError(f"no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


# A die with one Metal2 box in its keep-out
def write_defect(gds_path, def_path, numbers):
    layout     = db.Layout()
    layout.dbu = 0.001
    top        = layout.create_cell("whitchurch_fdc")
    top.shapes(layout.layer(numbers["Metal1"], 0)).insert(db.Box(0, 0, 100000, 400))
    top.shapes(layout.layer(numbers["Metal2"], 0)).insert(db.Box(1450000, 950000, 1450480, 980000))
    layout.write(str(gds_path))
    Path(def_path).write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1500000 1000000 ) ;\n")
    print(f"defect: {gds_path} with one Metal2 box in the keep-out")


def main():
    parser = argparse.ArgumentParser(description="Fail on Metal1 to Metal3 shapes in the north-east keep-out.")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--defect", action="store_true",
                        help="write a small layout and DEF with one Metal2 box in the keep-out and check them")
    arguments = parser.parse_args()

    try:
        if db is None:
            raise CheckError("the klayout module is missing; run with $PYTHON_EXE")
        numbers = layer_numbers()
        if arguments.defect:
            Path(arguments.gds).parent.mkdir(parents=True, exist_ok=True)
            write_defect(arguments.gds, arguments.def_file, numbers)
        for path in (arguments.gds, arguments.def_file):
            if not Path(path).exists():
                raise CheckError(f"{path} is missing")

        x0, y0, x1, y1 = die_area(arguments.def_file)
        side   = min(x1 - x0, y1 - y0) / 5.0
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} top cells in {arguments.gds}")
        top = tops[0]
        keep_out = db.Region(db.DBox(x1 - side, y1 - side, x1, y1).to_itype(layout.dbu))
    except CheckError as error:
        print(f"FAIL keep-out: {error}")
        return 2
    except RuntimeError as error:
        print(f"FAIL keep-out: cannot read the layout: {error}")
        return 2

    print(f"layout {arguments.gds}, keep-out {x1 - side:.2f} {y1 - side:.2f} {x1:.2f} {y1:.2f}")
    total = 0
    for name in LAYERS:
        shapes = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[name]:
                shapes += db.Region(top.begin_shapes_rec(index))
        inside = (shapes & keep_out).merged()
        total += inside.count()
        print(f"  {name} {numbers[name]}: {inside.count()} shapes in the keep-out")
    if total:
        print(f"FAIL keep-out: {total} shapes on Metal1 to Metal3 in the keep-out")
        return 1
    print("PASS keep-out: no shape on Metal1 to Metal3 in the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
