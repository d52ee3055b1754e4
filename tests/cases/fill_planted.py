import pya

# A copy of the filled GDS with one Metal2 fill shape 0.2 um inside the west edge of the outline and one
# TopMetal2 shape in the middle, for scripts/check_fill.py to reject.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
outline = top.dbbox()
middle = outline.center()
top.shapes(layout.layer(10, 22)).insert(pya.DBox(0.2, middle.y, 2.2, middle.y + 2.0).to_itype(layout.dbu))
top.shapes(layout.layer(134, 0)).insert(pya.DBox(middle.x, middle.y, middle.x + 10.0, middle.y + 10.0).to_itype(layout.dbu))
layout.write(output)
