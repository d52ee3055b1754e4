import sys

import pya

# Fill-free band along the outline and TopMetal2 left to the chip, on the filled GDS. A chip wire may run at
# its minimum space outside the block's obstruction, that is, beside the outline, so every fill shape must
# keep at least the fill's space to metal of its layer from the outline (SG13G2 Layout Rules, MFil.c and
# TM1Fil.c), and the front-end fill the space of AFil.c and GFil.d to a neighbour's Cont, GatPoly and Activ.
BANDS = {
    "Activ": ((1, 22), 1.10),
    "GatPoly": ((5, 22), 1.10),
    "Metal1": ((8, 22), 0.42),
    "Metal2": ((10, 22), 0.42),
    "Metal3": ((30, 22), 0.42),
    "Metal4": ((50, 22), 0.42),
    "Metal5": ((67, 22), 0.42),
    "TopMetal1": ((126, 22), 3.00),
}
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
outline = top.dbbox()
failed = []

for name, (layer, band) in BANDS.items():
    index = layout.find_layer(*layer)
    shapes = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    if shapes.is_empty():
        failed.append(f"{name}: no fill on {layer[0]}/{layer[1]}")
        print(f"FAIL {name:9s} no fill shapes on {layer[0]}/{layer[1]}")
        continue
    box = shapes.bbox().to_dtype(dbu)
    nearest = min(box.left - outline.left, box.bottom - outline.bottom, outline.right - box.right, outline.top - box.top)
    verdict = "PASS" if nearest >= band - 1e-6 else "FAIL"
    if verdict == "FAIL":
        failed.append(f"{name} fill {nearest:.3f} um from the outline, under {band:.2f} um")
    print(f"{verdict} {name:9s} {shapes.count():8d} fill shapes, nearest {nearest:7.3f} um from the outline (band {band:.2f} um)")

count = 0
for layer in TOPMETAL2:
    index = layout.find_layer(*layer)
    if index is not None:
        count += pya.Region(top.begin_shapes_rec(index)).count()
print(f"{'PASS' if count == 0 else 'FAIL'} TopMetal2 {count} shapes in the block")
if count:
    failed.append(f"{count} TopMetal2 shapes")

if failed:
    print("FILL FAIL: " + "; ".join(failed))
    sys.exit(1)
print("FILL PASS")
