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
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    properties.visible = len(words) == 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, width, height)
print(f"wrote {png}")
