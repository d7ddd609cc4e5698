# ==============================================================================
# density_windows.py : global and 800 um window density of a GDS
# ==============================================================================
#
#   klayout -b -r scripts/density_windows.py -rd input=6_filled.gds -rd output=density.txt
#
# A figure for the documents, not a check: the kit's density deck judges
# the rules in sign-off's drc. Layers and windows follow that deck. Windows
# of 800 um step by 400 um from the die's lower-left corner, with one more
# row and column ending on the top and right edges.

import sys

import pya

LAYERS = {
    #  name         added                       taken out
    "Activ":      (((1, 0), (1, 22), (1, 20)),  ()),
    "GatPoly":    (((5, 0), (5, 22)),           ()),
    "Metal1":     (((8, 0), (8, 22)),           ((8, 24),)),
    "Metal2":     (((10, 0), (10, 22)),         ((10, 24),)),
    "Metal3":     (((30, 0), (30, 22)),         ((30, 24),)),
    "Metal4":     (((50, 0), (50, 22)),         ((50, 24),)),
    "Metal5":     (((67, 0), (67, 22)),         ((67, 24),)),
    "TopMetal1":  (((126, 0), (126, 22)),       ((126, 24),)),
    "TopMetal2":  (((134, 0), (134, 22)),       ((134, 24),)),
}
WINDOW = 800.0
STEP = 400.0


def fail(text):
    print(f"density_windows: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


try:
    input
    output
except NameError:
    fail("needs -rd input=GDS -rd output=FILE")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# Die from the placement boundary (189/0, or 189/4 as the flow streams it)
die = pya.Box()
for datatype in (0, 4):
    boundary_index = layout.find_layer(189, datatype)
    if boundary_index is not None and die.empty():
        die = pya.Region(top.begin_shapes_rec(boundary_index)).bbox()
if die.empty():
    fail(f"{input} has no prBoundary")
left = die.left * dbu
bottom = die.bottom * dbu
width = die.width() * dbu
height = die.height() * dbu


def starts(length):
    count = max(1 + int((length - WINDOW) // STEP), 1)
    values = [index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        values.append(length - WINDOW)
    return values


x_starts = starts(width)
y_starts = starts(height)
x_cuts = sorted({0.0, width} | {v for s in x_starts for v in (s, min(s + WINDOW, width))})
y_cuts = sorted({0.0, height} | {v for s in y_starts for v in (s, min(s + WINDOW, height))})


def box(x1, y1, x2, y2):
    return pya.Box(round((left + x1) / dbu), round((bottom + y1) / dbu),
                   round((left + x2) / dbu), round((bottom + y2) / dbu))


def layer_region(pairs, cell_box):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_overlapping(index, cell_box))
    return region


# Merged area of each layer in each grid cell
lines = [f"# {input}",
         f"# die {width:.2f} x {height:.2f} um, {len(x_starts) * len(y_starts)} windows of {WINDOW:.0f} um",
         f"{'layer':<10} {'global':>8} {'min':>8} {'window':>18} {'max':>8} {'window':>18}"]
for name, (added, removed) in LAYERS.items():
    areas = {}
    for i in range(len(x_cuts) - 1):
        for j in range(len(y_cuts) - 1):
            cell_box = box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1])
            clip = pya.Region(cell_box)
            shapes = layer_region(added, cell_box) & clip
            if removed:
                shapes -= layer_region(removed, cell_box)
            areas[(i, j)] = shapes.area() * dbu * dbu
    total = sum(areas.values()) / (width * height)

    windows = []
    for x in x_starts:
        for y in y_starts:
            x2 = min(x + WINDOW, width)
            y2 = min(y + WINDOW, height)
            area = sum(value for (i, j), value in areas.items()
                       if x_cuts[i] >= x and x_cuts[i + 1] <= x2 and y_cuts[j] >= y and y_cuts[j + 1] <= y2)
            windows.append((area / ((x2 - x) * (y2 - y)), x, y))
    low = min(windows)
    high = max(windows)
    lines.append(f"{name:<10} {100 * total:8.2f} {100 * low[0]:8.2f} {f'({low[1]:.0f}, {low[2]:.0f})':>18}"
                 f" {100 * high[0]:8.2f} {f'({high[1]:.0f}, {high[2]:.0f})':>18}")
    print(lines[-1], flush=True)

with open(output, "w") as report:
    report.write("\n".join(lines) + "\n")
