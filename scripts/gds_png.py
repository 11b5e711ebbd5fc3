# Draws the routed layout picture from the final GDS with the platform's layer colours.
# Usage: $PYTHON_EXE scripts/gds_png.py FINAL.gds LAYER_PROPERTIES.lyp OUT.png
import sys

import klayout.lay as lay

gds, properties, target = sys.argv[1:4]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 2400, 1650)
print(f"wrote {target}")
