"""Picture of bfe_top: die, slices, retiming stages and other cells, and the
detailed router's violations when its report is given as a third argument."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_list, picture = sys.argv[1], sys.argv[2]
violations = sys.argv[3] if len(sys.argv) > 3 else None

# One layer each for the die, the slices, the retiming stages, other cells
# and the router's violations
layers = {"die": 1, "slice": 2, "retime": 3, "cell": 4, "violation": 5}
picture_layout = db.Layout()
picture_layout.dbu = 0.001
canvas = picture_layout.create_cell("bfe_top")
with open(boxes_list) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        layer = picture_layout.layer(layers[kind], 0)
        canvas.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# Each violation of the router's report as a square of 2 um around its centre
if violations:
    bbox = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    layer = picture_layout.layer(layers["violation"], 0)
    count = 0
    with open(violations) as report:
        text = report.read()
    for line in text.splitlines():
        match = bbox.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) * 1000 for value in match.groups())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.shapes(layer).insert(db.Box(int(x - 1000), int(y - 1000), int(x + 1000), int(y + 1000)))
            count += 1
    # The router writes an empty report when it leaves no violation
    if text.strip() and not count:
        sys.exit(f"No violation box read from {violations}")
    print(f"{count} violation boxes from {violations}")

# The view takes its layer list from a file, so the boxes go through one
boxes_file = picture + ".oas"
picture_layout.write(boxes_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(boxes_file, True)
styles = {1: (0x000000, 1), 2: (0x9ab0d0, 0), 3: (0xd06030, 0), 4: (0x30a050, 0), 5: (0xe00000, 0)}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    fill, pattern = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = fill if pattern == 0 else 0x000000
    properties.dither_pattern = pattern
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(picture, 1600, 1180)
os.remove(boxes_file)
