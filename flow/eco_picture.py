"""ECO cell picture: a window of a GDS with the named cells marked."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Usage: eco_picture.py GDS DEF PICTURE "X0 Y0 X1 Y1" NAME_PATTERN
gds, def_file, picture = sys.argv[1:4]
x0, y0, x1, y1 = map(float, sys.argv[4].split())
pattern = re.compile(sys.argv[5])
shown = {int(layer) for layer in os.environ.get("SHOW_LAYERS", "20 30").split()}
marker_layer = 999

# Load the layout and find the cells in the DEF
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
units = 1000.0
marked = 0
marker = layout.layer(marker_layer, 0)
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match and pattern.match(match.group(1)):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        top.shapes(marker).insert(db.DBox(x, y, x + 1.0, y + 0.27))
        marked += 1
if marked == 0:
    sys.exit(f"picture: no cell of {def_file} matches {pattern.pattern}")
print(f"picture: {marked} cells marked")

# Draw the chosen metals and the marks
view.add_missing_layers()
view.max_hier_levels = 20
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    if props.source_layer == marker_layer:
        props.fill_color = 0xFF0000
        props.frame_color = 0xFF0000
        props.dither_pattern = 0
    else:
        props.visible = props.source_layer in shown
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 900, 600)
print(f"picture: wrote {picture}")
