"""Draws the routing layers M1 to M6 of a GDS file into a PNG.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH HEIGHT]
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of M1 to M6
ROUTING_LAYERS = {19, 20, 30, 40, 50, 60}

gds, png = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1200, 460)

view = lay.LayoutView()
view.load_layout(gds, True)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in ROUTING_LAYERS
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, width, height)
