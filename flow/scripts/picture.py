# ==============================================================================
# picture.py : layout picture from instance outlines, drawn by KLayout
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("layout")
kinds = ["cell", "block", "die"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------
counts = dict.fromkeys(kinds, 0)
with open(boxes) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in layers:
            sys.exit(f"{boxes}:{number}: unreadable line")
        values = [round(float(value) / picture.dbu) for value in fields[1:]]
        if fields[0] == "die":
            points = [db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
            shape = db.Polygon(points)
        else:
            shape = db.Box(*values)
        cell.shapes(layers[fields[0]]).insert(shape)
        counts[fields[0]] += 1
if counts["die"] != 1 or counts["cell"] + counts["block"] == 0:
    sys.exit(f"{boxes}: {counts['die']} die outlines and {counts['cell'] + counts['block']} instances")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
# Logic cells in grey over partitions and macros in blue, the die as a frame
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colours = {"cell": 0x707070, "block": 0x3060c0, "die": 0xa0a0a0}
for number, kind in enumerate(kinds, 1):
    node = lay.LayerProperties()
    node.source = f"{number}/0"
    node.fill_color = colours[kind]
    node.frame_color = 0x000000 if kind == "die" else colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"{image}: {width} x {height} pixels, {counts['block']} blocks and macros, {counts['cell']} cells")
