"""Draws the routing layers M1 to M6 (or up to TOP_METAL) of a GDS file into a PNG.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH HEIGHT [TOP_METAL]]
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of M1 to M9
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]

gds, png = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1200, 460)
top_metal = int(sys.argv[5]) if len(sys.argv) > 5 else 6
ROUTING_LAYERS = set(METAL_LAYERS[:top_metal])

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
