# Draws the layout picture from the TSV of scripts/dump_placement.tcl: macros grey, cells coloured by unit.
# Usage: $PYTHON_EXE scripts/layout_png.py PLACEMENT.tsv OUT.png
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_conv_engine": 0x2f6fd0,
    "u_track_assoc": 0xd04a2f,
    "u_track_update": 0xe09a20,
    "u_exit_classify": 0xc8c020,
    "u_patch_ingress": 0x30a050,
    "u_result_chain": 0x9040c0,
    "u_csr": 0x20a0a0,
    "u_ahb_slave": 0x106060,
}
OTHER = 0x808080
MACRO = 0x404040

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cromarty_mtc")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


with open(source) as rows:
    for row in rows:
        unit, kind, *box = row.rstrip("\n").split("\t")
        x1, y1, x2, y2 = (float(value) for value in box)
        key = kind if kind in ("die", "macro") else (unit if unit in COLOURS else "other")
        top.shapes(layer_of(key)).insert(db.DBox(x1, y1, x2, y2))

scratch = target + ".gds"
layout.write(scratch)
colour_of = {}
for key, number in layers.items():
    colour_of[layout.get_info(number).layer] = (key, {"die": 0x000000, "macro": MACRO}.get(key, COLOURS.get(key, OTHER)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    key, colour = colour_of[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if key == "die" else 0
    properties.next()
view.zoom_fit()
view.save_image(target, 1000, 680)
