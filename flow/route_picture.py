# ===========================================================================
# route_picture.py
# Picture of the routed layout's signal layers
# ===========================================================================

import pya

# M2 to M7 by their stream layers, the upper ones brighter
colors = {20: 0x203060, 30: 0x204820, 40: 0x205858, 50: 0x606020, 60: 0xE07010, 70: 0xFF3030}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 667)
