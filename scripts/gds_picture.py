#!/usr/bin/env python3
# Layout picture of a GDS
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, out = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1100

# Load the layout with the platform's layer colours
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide met5 and via4, which carry the power straps over everything
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    if props.source_layer in (71, 72):
        props.visible = False
        view.set_layer_properties(it, props)
    it.next()

# Hide the cells' insides, so that wires and macros show
view.set_config("min-inst-label-size", "0")
top = view.cellview(0).layout().top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width, height)
print(f"gds_picture: wrote {out}, {width} x {height}, from {gds}")
