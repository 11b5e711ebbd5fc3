import argparse
import os
import re
import struct
import sys
import zlib

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

PALETTE = [0x2f6fd0, 0xd04a2f, 0x20a0a0, 0xe09a20, 0x9a9a10, 0x30a050, 0x9040c0,
           0xd05a9a, 0x6a4a2a, 0x5a8ad0, 0x80c040, 0xc08060]
WRAPPER_COLOUR = 0x0a1f50
SYNC_COLOUR = 0x000000
NEUTRAL = 0xa0a0a0
INK = 0x000000
PAPER = 0xffffff

# READ THE DATABASE
# read_db aborts the whole process on a missing file, so that case is caught first.
if not os.path.isfile(args.odb):
    sys.exit(f"unit_png: no database {args.odb}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
except Exception as error:
    sys.exit(f"unit_png: cannot read {args.odb}: {error}")
scale = block.getDbUnitsPerMicron()


def microns(box):
    return kdb.DBox(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


# UNITS FROM INSTANCE NAMES
# An escaped slash is part of a flat name (clkbuf_0_u_csr\/requant_clk[3]), so
# only a bare slash separates the unit from the rest of the path.
def unit_of(name):
    parts = re.split(r"(?<!\\)/", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else None


cells = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append((unit_of(inst.getName()) or inst.getName(), master.getName(), microns(inst.getBBox())))
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        cells.setdefault(unit_of(inst.getName()), []).append(microns(inst.getBBox()))
if not macros or len(cells) < 2:
    sys.exit(f"unit_png: {args.odb} holds {len(cells)} units and {len(macros)} macros")

# The SRAM wrappers hold only a macro and the buffers at its pins, so their
# cells share one colour, as do the reset synchronizers.
wrappers = {unit for unit, _, _ in macros}
syncs = {unit for unit in cells if unit and unit.endswith("_reset_sync")}
units = sorted((unit for unit in cells if unit and unit not in wrappers | syncs),
               key=lambda unit: -len(cells[unit]))

entries = [(unit, PALETTE[index % len(PALETTE)], cells[unit]) for index, unit in enumerate(units)]
groups = [(f"SRAM wrappers ({len(wrappers)})", WRAPPER_COLOUR, wrappers),
          (f"reset synchronizers ({len(syncs)})", SYNC_COLOUR, syncs)]
for label, colour, members in groups:
    boxes = [box for unit in sorted(members) for box in cells.get(unit, [])]
    if boxes:
        entries.append((label, colour, boxes))
entries.append(("clock tree and repair, no unit", NEUTRAL, cells.get(None, [])))

# LAYOUT
# Layers are drawn in the order they are made, the last on top.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
styles = {}


def new_layer(colour, filled=True):
    number = len(styles) + 1
    styles[number] = (colour, filled)
    return top.shapes(layout.layer(number, 0))


die = microns(block.getDieArea())
new_layer(INK, filled=False).insert(die)

swatches = []
for label, colour, boxes in entries:
    shapes = new_layer(colour)
    for box in boxes:
        shapes.insert(box)
    swatches.append(shapes)

# MACROS
by_master = {}
blank = new_layer(PAPER)
outlines = new_layer(INK, filled=False)
for unit, master, box in sorted(macros):
    blank.insert(box)
    outlines.insert(box)
    by_master.setdefault(master, []).append(unit)

# LEGEND
# The view draws text in a bitmap font of fixed pixel size, so the legend rows
# are laid out in pixels and converted to microns at the picture's scale.
margin = 4.0
per_pixel = (die.width() + 2 * margin) / args.width
row = 15 * per_pixel
swatch = 9 * per_pixel
character = 8 * per_pixel

# The view marks each text origin with a dot in its layer's colour, which the
# paper colour hides. The text itself takes the view's text colour.
labels = new_layer(PAPER)


def write(string, x, y, centred=False):
    text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    text.valign = kdb.VAlign.VAlignCenter
    if centred:
        text.halign = kdb.HAlign.HAlignCenter
    labels.insert(text)
    return len(string) * character


# Macro names sit on a blank plate near the top of each outline, so a name
# wider than a narrow macro stays readable over the cells beside it.
for unit, master, box in macros:
    name = unit.removeprefix("u_")
    x = box.center().x
    y = box.top - 8 * per_pixel
    half = (len(name) * character) / 2 + 2 * per_pixel
    blank.insert(kdb.DBox(x - half, y - 6 * per_pixel, x + half, y + 6 * per_pixel))
    write(name, x, y, centred=True)


# Units take three columns and the macros, by type, two columns below them.
def legend(items, columns, first_row):
    rows = -(-len(items) // columns)
    x = die.left
    for start in range(0, len(items), rows):
        widest = 0.0
        for index, (shapes, label) in enumerate(items[start:start + rows]):
            y = first_row - index * row
            shapes.insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            widest = max(widest, write(label, x + 1.6 * swatch, y))
        x += 1.6 * swatch + widest + 3 * character
    return first_row - rows * row


unit_items = [(shapes, f"{label}  {len(boxes):,}") for shapes, (label, _, boxes) in zip(swatches, entries)]
macro_items = [(outlines, f"{master}: {', '.join(member.removeprefix('u_') for member in members)}")
               for master, members in sorted(by_master.items())]
below_units = legend(unit_items, 3, die.bottom - 2 * row)
bottom = legend(macro_items, 2, below_units - row / 2)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour, filled = styles[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.set_layer_properties(node, properties)
    node.next()

frame = kdb.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
height = round(args.width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(args.png, args.width, height)

# The picture is committed, so it names its generator in a text chunk after the header.
with open(args.png, "rb") as picture:
    data = picture.read()
note = f"Comment\0Generated by make layout-png-units (scripts/unit_png.py) from {os.path.basename(args.odb)}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 4 + 4 + 13 + 4
with open(args.png, "wb") as picture:
    picture.write(data[:header_end] + chunk + data[header_end:])
print(f"unit_png: wrote {args.png}, {args.width} x {height} px, "
      f"{len(units)} units, {len(wrappers)} SRAM wrappers, {len(macros)} macros, "
      f"{len(cells.get(None, []))} cells without a unit")
