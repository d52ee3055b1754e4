# A copy of a GDS with one Activ box added in the top cell, inside the core
import sys

import klayout.db as db

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("karpathos_corr")
top.shapes(layout.layer(1, 0)).insert(db.DBox(1000.0, 600.0, 1000.5, 600.3))
layout.write(output)
