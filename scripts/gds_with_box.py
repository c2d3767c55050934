#!/usr/bin/env python3
"""Copy of a GDS with one rectangle added to its top cell, for the failing case of a layout check.

    gds_with_box.py IN.gds OUT.gds TOP LAYER DATATYPE X1 Y1 X2 Y2    (corners in um)
"""

import sys

import klayout.db as db

if len(sys.argv) != 10:
    sys.exit(__doc__)
source, target, top = sys.argv[1:4]
layer, datatype = int(sys.argv[4]), int(sys.argv[5])
corners = [float(value) for value in sys.argv[6:10]]
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"gds_with_box: {source} has no cell {top}")
cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*corners))
layout.write(target)
print(f"gds_with_box: {target} has a {layer}/{datatype} rectangle at {corners} um")
