"""Draws the over-full gcells of a global route over the die and its macros."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

floorplan, congestion, image, width = sys.argv[1:5]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
bands = [(1.00, layout.layer(10, 0), 0xffd000), (1.10, layout.layer(11, 0), 0xff8000),
         (1.25, layout.layer(12, 0), 0xff0000), (1.50, layout.layer(13, 0), 0x800080)]

with open(floorplan) as handle:
    for line in handle:
        die = re.match(r"die ([\d.]+) x ([\d.]+) um", line)
        if die:
            top.shapes(die_layer).insert(db.DBox(0, 0, float(die.group(1)), float(die.group(2))))
            continue
        fields = line.split()
        if len(fields) == 7 and fields[2] in ("R0", "MY", "MX", "R180"):
            top.shapes(macro_layer).insert(db.DBox(*map(float, fields[3:7])))

count = 0
ratio = None
with open(congestion) as handle:
    for line in handle:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if usage:
            capacity, used = int(usage.group(1)), int(usage.group(2))
            ratio = used / capacity if capacity else 9.0
            continue
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if box and ratio is not None:
            layer = [band[1] for band in bands if ratio > band[0]]
            layer = layer[-1] if layer else bands[0][1]
            top.shapes(layer).insert(db.DBox(*map(float, box.groups())))
            count += 1
if count == 0 and "GRT" not in open(congestion).read() and open(congestion).read().strip():
    sys.exit("no gcell found in " + congestion)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer_index, colour, fill in [(die_layer, 0xffffff, False), (macro_layer, 0x4060a0, True)] + \
        [(band[1], band[2], True) for band in bands]:
    props = lay.LayerProperties()
    props.source_layer_index = layer_index
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if layer_index != macro_layer else 5
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.dbbox()
height = int(int(width) * die.height() / die.width())
view.save_image(image, int(width), height)
print(f"{count} over-full gcells drawn in {image}")
