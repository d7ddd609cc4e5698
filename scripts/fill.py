# ==============================================================================
# fill.py : density fill of the block's GDS, drawn in its top cell
# ==============================================================================
#
# Fill of some layers, written as boxes (one layer per run, so that runs go
# side by side):
#   klayout -b -r scripts/fill.py -rd input=6_final.gds -rd layers=Metal2
#           -rd boxes=Metal2.txt [-rd keepaway=keepaway.txt]
# The filled GDS from the boxes of every layer:
#   klayout -b -r scripts/fill.py -rd input=6_final.gds -rd merge="a.txt b.txt"
#           -rd output=6_filled.gds

import time

import pya

start = time.time()


def say(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# Layers and squares
#
# Squares stand on grids anchored at the die's origin, largest first, each
# pass filling what the larger squares left, so that the same metal always
# gets the same fill and an ECO changes the fill only near its own edits.
# Sizes and spaces keep to the kit's filler rules (AFil.a to d, MnFil.a1,
# a2, b, c, d, TM1Fil.a, a1, b, c, d). The space to drawn shapes is the
# fill's distance from wires; listed nets get more (keepaway).
SQUARES = ((5, 5), (2, 2), (1, 1))
BARS = ((5, 5), (5, 2), (2, 5), (2, 2), (5, 1), (1, 5), (2, 1), (1, 2), (1, 1))

LAYERS = {
    #  name        drawn      fill       space  edge  gap   shapes (um)
    "Activ":     ((1, 0),   (1, 22),   0.42,  1.0,  0.42, SQUARES),
    "Metal1":    ((8, 0),   (8, 22),   1.0,   0.5,  0.42, SQUARES),
    "Metal2":    ((10, 0),  (10, 22),  0.42,  0.5,  0.42, BARS),
    "Metal3":    ((30, 0),  (30, 22),  0.42,  0.5,  0.42, BARS),
    "Metal4":    ((50, 0),  (50, 22),  1.8,   0.5,  0.42, SQUARES),
    "Metal5":    ((67, 0),  (67, 22),  1.8,   0.5,  0.42, SQUARES),
    "TopMetal1": ((126, 0), (126, 22), 5.0,   3.0,  3.0,  ((10, 10), (5, 5))),
}

# The SRAM macros draw Activ to Metal4, so nothing is filled over them there
MACRO_LAYERS = ("Activ", "Metal1", "Metal2", "Metal3", "Metal4")

# The process monitor's keep-out takes no device layer and no Metal1 to Metal3
KEEP_OUT_LAYERS = ("Activ", "Metal1", "Metal2", "Metal3")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
say(f"read {input}, top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")


def um(value):
    return int(round(value / dbu))


def drawn(number, datatypes=(0, 2)):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(pya.Region(top.begin_shapes_rec(index)))
    return region


def cell_outlines():
    every = pya.Region()
    macros = pya.Region()
    for instance in top.each_inst():
        every.insert(instance.bbox())
        if instance.cell.name.startswith("RM_"):
            macros.insert(instance.bbox())
    return every.merged(), macros.merged()


def read_keepaway(path, name):
    region = pya.Region()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == name:
                x1, y1, x2, y2 = (um(float(value)) for value in fields[1:])
                region.insert(pya.Box(x1, y1, x2, y2))
    return region.merged()


def fill_area(name):
    (number, _), _, space, edge, _, _ = LAYERS[name]
    if "space" in globals():
        space = float(globals()["space"])
    every, macros = cell_outlines()
    if name == "Activ":
        blocked = pya.Region(top.shapes(layout.find_layer(number, 0))) if layout.find_layer(number, 0) is not None else pya.Region()
        blocked = blocked.sized(um(space))
    else:
        blocked = drawn(number).sized(um(space))

    if name in MACRO_LAYERS:
        blocked += macros.sized(um(space))

    if name in KEEP_OUT_LAYERS:
        side = die.height() // 5
        blocked += pya.Region(pya.Box(die.right - side, die.top - side, die.right, die.top))

    # Device and test structures
    blocked += drawn(26).sized(um(4.9 if name == "TopMetal1" else 1.0))

    # Active fill only off the cells. Every device shape lies inside a cell,
    # so 1.1 um around the cell outlines keeps the fill clear of wells,
    # poly and contacts (AFil.c, AFil.d).
    if name == "Activ":
        blocked += every.sized(um(1.1))

    if "keepaway" in globals() and keepaway:
        blocked += read_keepaway(keepaway, name)

    outline = pya.Region(die).sized(-um(edge))
    return outline - blocked


def fill_boxes(name, area):
    _, _, _, _, gap, squares = LAYERS[name]
    scratch = layout.insert_layer(pya.LayerInfo(f"fill {name}"))

    # The fill is worked out in units of the kit's 5 nm drawing grid, so
    # that every piece lands on it. The free area shrinks by one unit to
    # cover the rounding.
    grid = um(0.005)
    remaining = area.transformed(pya.ICplxTrans(1.0 / grid)).sized(-1)
    spacing = um(gap) // grid
    half = (spacing + 1) // 2
    tile = um(200.0) // grid
    left_edge = die.left // grid
    bottom_edge = die.bottom // grid

    # Each pass works tile by tile, with its own origins in each piece of
    # the area (enhanced fill), and its tiles are offset from the previous
    # pass's. A tile is filled to half the fill space short of its edges, so
    # that pieces in neighbouring tiles neither touch nor merge into one
    # wider than the rules allow. The free area is found over the whole die
    # first, so a tile's fill depends only on what is drawn in and near it
    # and on the earlier passes' fill of the tiles that it overlaps.
    for number, (width, height) in enumerate(squares):
        size_x = um(width) // grid
        size_y = um(height) // grid
        cell = layout.create_cell(f"FDC_FILL_{name}_{number}")
        cell.shapes(scratch).insert(pya.Box(0, 0, size_x, size_y))
        offset = number * tile // len(squares)
        left = pya.Region()
        for x in range(left_edge - offset, die.right // grid, tile):
            for y in range(bottom_edge - offset, die.top // grid, tile):
                part = remaining & pya.Region(pya.Box(x + half, y + half, x + tile - half, y + tile - half))
                if part.is_empty():
                    continue
                unfilled = pya.Region()
                top.fill_region_multi(part, cell.cell_index(), pya.Box(0, 0, size_x, size_y),
                                      pya.Vector(size_x + spacing, 0), pya.Vector(0, size_y + spacing),
                                      pya.Vector(spacing, spacing), unfilled, pya.Box())
                left += unfilled
        remaining = left
        say(f"{name}: {width} x {height} um placed")

    pieces = pya.Region(top.begin_shapes_rec(scratch))
    pieces.merged_semantics = False
    boxes = sorted(polygon.bbox() for polygon in pieces.each())
    for number in range(len(squares)):
        layout.delete_cell(layout.cell(f"FDC_FILL_{name}_{number}").cell_index())

    # The enhanced fill gives each polygon of the free area its own origin,
    # so pieces across a blocked strip narrower than the fill space, or
    # across a corner where two polygons meet, can stand closer than the
    # kit's filler space (MnFil.b, TM1Fil.b). The smaller piece of each such
    # pair is taken out.
    bucket = tile // 10
    index = {}
    for number, box in enumerate(boxes):
        for bx in range(box.left // bucket, box.right // bucket + 1):
            for by in range(box.bottom // bucket, box.top // bucket + 1):
                index.setdefault((bx, by), []).append(number)

    def owner(edge):
        middle = pya.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        exact = pya.DPoint((edge.p1.x + edge.p2.x) / 2, (edge.p1.y + edge.p2.y) / 2)
        for number in index.get((middle.x // bucket, middle.y // bucket), []):
            if pya.DBox(boxes[number]).contains(exact):
                return number
        raise RuntimeError(f"{name}: no fill piece at {exact}")

    placed = pya.Region()
    placed.merged_semantics = False
    for box in boxes:
        placed.insert(box)
    removed = set()
    pairs = sorted((min(owner(pair.first), owner(pair.second)), max(owner(pair.first), owner(pair.second)))
                   for pair in placed.space_check(spacing).each())
    for first, second in pairs:
        if first in removed or second in removed:
            continue
        area = (boxes[first].area(), -first), (boxes[second].area(), -second)
        removed.add(first if area[0] < area[1] else second)
    boxes = [box for number, box in enumerate(boxes) if number not in removed]

    kept = pya.Region()
    kept.merged_semantics = False
    for box in boxes:
        kept.insert(box)
    left_over = kept.space_check(spacing).count()
    if left_over or kept.merged().count() != len(boxes):
        raise RuntimeError(f"{name}: {left_over} pairs of fill pieces still under {gap} um apart")
    say(f"{name}: {len(removed)} pieces taken out for the fill space")
    return [(box.left * grid, box.bottom * grid, box.right * grid, box.top * grid) for box in boxes]


if "merge" in globals():
    for path in merge.split():
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                _, (number, datatype), _, _, _, _ = LAYERS[fields[0]]
                x1, y1, x2, y2 = (um(float(value)) for value in fields[1:])
                top.shapes(layout.layer(number, datatype)).insert(pya.Box(x1, y1, x2, y2))
        say(f"merged {path}")
    layout.write(output)
    say(f"wrote {output}")
else:
    with open(boxes, "w") as handle:
        for name in layers.split(","):
            area = fill_area(name)
            say(f"{name}: fill area {area.area() * dbu * dbu:.0f} um2")
            result = fill_boxes(name, area)
            filled = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in result) * dbu * dbu
            say(f"{name}: {len(result)} squares, {filled:.0f} um2, "
                f"{100.0 * filled / (die.area() * dbu * dbu):.2f}% of the die")
            for x1, y1, x2, y2 in result:
                handle.write(f"{name} {x1 * dbu:.3f} {y1 * dbu:.3f} {x2 * dbu:.3f} {y2 * dbu:.3f}\n")
