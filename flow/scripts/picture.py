# ==============================================================================
# picture.py : placement picture from a DEF, drawn by KLayout
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

definition, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Standard cells in grey, macros and partitions in blue, the die as a frame
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["cells", "macros", "die"], 1)}
macro_height = 10.0 / layout.dbu
for instance in top.each_inst():
    box = instance.bbox()
    kind = "macros" if box.height() > macro_height else "cells"
    cell.shapes(layers[kind]).insert(box)
cell.shapes(layers["die"]).insert(db.Polygon(top.bbox()))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
colours = {"cells": 0x808080, "macros": 0x3060c0, "die": 0x000000}
for number, name in enumerate(["cells", "macros", "die"], 1):
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"{image}: {width} x {height} pixels")
