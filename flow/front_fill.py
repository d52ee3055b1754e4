import sys

import pya

# Activ:filler and GatPoly:filler of the SG13G2 Layout Rules, sections 5.6 and 5.9, in the GDS alone, since
# the database has no front-end layers. Fill goes only where no cell, filler cell or SRAM lies.
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)

# Activ:filler keeps 1.10 um from Cont and GatPoly (AFil.c) and 1.00 um from NWell (AFil.d), and GatPoly:filler
# 1.10 um from Activ, GatPoly, Cont, pSD and NWell (GFil.d, GFil.e). A cell's outline stands for those layers,
# and so does the block's outline for a neighbour on the chip.
KEEPOUT = 1.10

# Activ:filler is the free area cut into bands 5.00 um high (AFil.a, the widest) with 0.42 um between them
# (AFil.b), without pieces under 1.00 um (AFil.a1). GatPoly:filler strips of 1.00 um (GFil.b 0.70 um) cross
# the bands with 0.18 um end caps (GFil.j) every 4.00 um, shifted by 2.00 um from one band to the next so
# that strip ends never face each other across the 0.42 um gap (GFil.c 0.80 um).
BAND = 5.0
SPACE = 0.42
MINIMUM = 1.0
STRIP = 1.0
STRIP_PITCH = 4.0
CAP = 0.18

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
outline = top.bbox()
if outline.left != 0 or outline.bottom != 0:
    print(f"front_fill: the top cell {top.name} does not start at the origin ({outline})")
    sys.exit(1)


def um(value):
    return int(round(value / dbu))


# FREE AREA
# The stream holds vias and the metal fill as cells of their own (VIA_*, *_DEF_FILL), which are no cells of
# the design.
occupied = pya.Region()
cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    occupied.insert(instance.bbox())
    cells += 1
occupied.merge()
free = pya.Region(outline).sized(-um(KEEPOUT)) - occupied.sized(um(KEEPOUT))
print(f"front_fill: {cells} cells, free area {free.area() * dbu * dbu:.0f} um2")

# ACTIV FILL
bands = pya.Region()
pitch = um(BAND + SPACE)
for bottom in range(0, outline.top, pitch):
    bands.insert(pya.Box(0, bottom, outline.right, bottom + um(BAND)))
activ = (free & bands).merged()
activ = activ.sized(-um(MINIMUM / 2)).sized(um(MINIMUM / 2)) & free

# POLY FILL
# A strip must cross its band's fill whole, and with its caps keep the full distance to the cells.
poly_free = pya.Region(outline).sized(-um(KEEPOUT + CAP)) - occupied.sized(um(KEEPOUT + CAP))
cores = pya.Region()
for index, bottom in enumerate(range(0, outline.top, pitch)):
    for left in range(um(1.0 + (STRIP_PITCH / 2) * (index % 2)), outline.right, um(STRIP_PITCH)):
        cores.insert(pya.Box(left, bottom, left + um(STRIP), bottom + um(BAND)))
# The size mode must be given, or sized(dx, dy) is read as sized(d, mode) and the caps are lost.
strips = cores.inside(activ).sized(0, um(CAP), 2).inside(poly_free)

# FLAT SHAPES IN THE TOP CELL
# The stream puts the database's metal fill into a cell of its own, which goes flat into the top cell too.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)
for layer, shapes in ((ACTIV_FILL, activ), (POLY_FILL, strips)):
    top.shapes(layout.layer(*layer)).insert(shapes)
    area = shapes.area() * dbu * dbu
    print(f"front_fill: layer {layer[0]}/{layer[1]}: {shapes.count()} shapes, {area:.0f} um2, "
          f"{100.0 * area / (outline.area() * dbu * dbu):.2f}% of the outline")

# The GDS is written without time stamps, so that a rebuild of the same database gives the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
