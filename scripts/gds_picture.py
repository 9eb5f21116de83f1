import os

import pya

# klayout -zz -rd gds=FILE -rd png=FILE -r scripts/gds_picture.py
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width, height = 1600, 860

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# SIGNAL LAYERS ONLY
# The power straps on M8 and M9 and the cells' own layers would hide the routing.
colours = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0xff7f0e, "M7": 0x17becf}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    layer = words[3] if len(words) == 5 and words[4] == "drawing" else None
    properties.visible = layer in colours
    if layer in colours:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, width, height)
print(f"wrote {png}")
