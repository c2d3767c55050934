#!/usr/bin/env python3
"""Picture of the places where an ECO's GDS differs from the earlier GDS, and the tiles that make
eco-drc checks there: differences in red, tile outlines in black, over M1 (grey), M5 (blue) and M6
(green) of the ECO's layout.

    eco_drc_picture.py OLD.gds ECO.gds OUT.png [X1 Y1 X2 Y2]    (the view in um; default the tiles)
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_drc  # noqa: E402

if len(sys.argv) not in (4, 8):
    sys.exit(__doc__)
before_path, after_path, out = sys.argv[1:4]
before = eco_drc.read_top(before_path, "visor_fsi")
after = eco_drc.read_top(after_path, "visor_fsi")
region, _, _ = eco_drc.differences(before, after)
if region.is_empty():
    sys.exit("eco_drc_picture: the two layouts do not differ")

view = lay.LayoutView()
view.load_layout(after_path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.cellview(0)
layout, top = cellview.layout(), cellview.cell
difference_layer, tile_layer = layout.layer(251, 0), layout.layer(250, 0)
top.shapes(difference_layer).insert(region.sized(int(round(0.1 / layout.dbu))))
view_box = db.DBox()
for column, row in eco_drc.tiles_of(region, layout.dbu, 10.0):
    tile = db.DBox(column * 10, row * 10, column * 10 + 10, row * 10 + 10)
    view_box += tile
    for edge in db.DPolygon(tile).each_edge():
        top.shapes(tile_layer).insert(db.DPath([edge.p1, edge.p2], 0.12))
view.add_missing_layers()

colors = {(19, 0): 0xd0d0d0, (50, 0): 0xb0c8e8, (60, 0): 0xc8e0b0, (251, 0): 0xe02020, (250, 0): 0x202020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    color = colors.get((properties.source_layer, properties.source_datatype))
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = properties.frame_color = color
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

if len(sys.argv) == 8:
    view_box = db.DBox(*map(float, sys.argv[4:8]))
else:
    view_box = view_box.enlarged(5, 5)
view.zoom_box(view_box)
height = int(round(900 * view_box.height() / view_box.width()))
view.save_image(out, 900, height)
print(f"eco_drc_picture: wrote {out}")
