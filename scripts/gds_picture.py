# Picture of the final GDS
#
# Usage: klayout -zz -r scripts/gds_picture.py -rd input=GDS -rd out=PNG [-rd width=PIXELS]

import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(input, True)
properties = globals().get("layers", "")
if properties:
    view.load_layer_props(properties)
view.max_hier()

# Show only the routing layers M2 to M7, each in a solid colour
routing = {20: 0x4a7bd0, 30: 0x3fa34d, 40: 0xe08a1e, 50: 0xc8384a, 60: 0x8c5bc4, 70: 0x505050}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in routing
    if node.visible:
        node.fill_color = routing[node.source_layer]
        node.frame_color = routing[node.source_layer]
        node.dither_pattern = 0
    view.set_layer_properties(layer, node)
    layer.next()

# Use a plain background
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

pixels = int(globals().get("width", "1200"))
box = view.active_cellview().cell.dbbox()
height = int(pixels * box.height() / box.width())
print(f"gds picture: {input} to {out}, {pixels} x {height} pixels")
view.save_image(out, pixels, height)
