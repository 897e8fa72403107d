"""Layout picture from a box list of scripts/layout_boxes.tcl, one colour a unit."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_list, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x8c6d31]

# One layer a kind: the die outline first, macros second, then units in order of appearance
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
kinds = {"die": 1, "macro": 2}
die_height = 1
with open(boxes_list) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in kinds:
            kinds[kind] = len(kinds) + 1
        if kind == "die":
            die_height = int(y1) - int(y0)
            die_width = int(x1) - int(x0)
        layer = layout.layer(kinds[kind], 0)
        canvas.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# The view takes its layers from a file, so the boxes go through one
boxes_file = picture + ".oas"
layout.write(boxes_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(boxes_file, True)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    number = properties.source_layer
    if number == 1:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif number == 2:
        properties.fill_color = 0xc8c8c8
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    else:
        colour = palette[(number - 3) % len(palette)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(picture, width, int(width * die_height / die_width))
os.remove(boxes_file)
print("units:", ", ".join(kind for kind in kinds if kind not in ("die", "macro")))
