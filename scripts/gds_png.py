# Draws the routed layout picture from the final GDS with the platform's layer colours.
# Usage: $PYTHON_EXE scripts/gds_png.py FINAL.gds LAYER_PROPERTIES.lyp OUT.png
import re
import sys

import klayout.lay as lay

gds, properties, target = sys.argv[1:4]
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# ROUTING LAYERS
# The cells' own layers and the fill hide the wiring, so only the drawn
# routing layers are shown, on top of the cell outlines.
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    visible = bool(re.search(r"\bM[2-7] drawing", node.name))
    node.visible = visible
    shown += visible
    view.set_layer_properties(layer, node)
    layer.next()
if shown == 0:
    sys.exit(f"no routing layer found in {properties}")

view.zoom_fit()
view.save_image(target, 2400, 1650)
print(f"wrote {target} with {shown} routing layers")
