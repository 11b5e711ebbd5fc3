import argparse
import re
import sys

import klayout.db as kdb

CHIP_LAYERS = ("M8", "M9")


def read(path):
    options = kdb.LoadLayoutOptions()
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


# Metal of each layer, pins included, less the pins on the west and east
# edges, which meet their neighbour's pins there.
def reach(exact):
    layout = read(exact)
    cell = next(cell for cell in layout.each_cell() if cell.name != "OUTLINE")
    outline = next(shape.box for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"
                   for shape in cell.shapes(index).each())
    metal = {}
    edge_pins = {}
    for index in layout.layer_indexes():
        base, _, purpose = layout.get_info(index).name.rpartition(".")
        region = kdb.Region(cell.begin_shapes_rec(index))
        if purpose == "OBS":
            metal.setdefault(base, kdb.Region()).insert(region)
        elif purpose == "PIN":
            metal.setdefault(base, kdb.Region()).insert(region)
            edges = [polygon for polygon in region.each()
                     if polygon.bbox().left <= outline.left or polygon.bbox().right >= outline.right]
            edge_pins.setdefault(base, kdb.Region()).insert(kdb.Region(edges))
    extents = {}
    for base, region in metal.items():
        rest = region - edge_pins.get(base, kdb.Region())
        if not rest.is_empty():
            box = rest.bbox()
            extents[base] = (box.left * layout.dbu, box.right * layout.dbu)
    return extents, outline.width() * layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="abstract with every occupied layer obstructed")
    parser.add_argument("exact", help="abstract with the exact shapes as obstructions")
    parser.add_argument("out")
    args = parser.parse_args()

    extents, width = reach(args.exact)
    text = open(args.full).read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        print(f"no OBS section in {args.full}")
        return 1

    # OBSTRUCTIONS
    # Each layer stays covered over the whole macro, except the strips along
    # the west and east edges where the layer holds no metal. Abutted
    # instances then meet only at their chain pins.
    lines = []
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"] or layer is None:
            print(f"unexpected line in OBS: {line.strip()}")
            return 1
        left, bottom, right, top = (float(word) for word in words[1:5])
        if layer not in extents:
            lines.pop()
            continue
        low, high = extents[layer]
        left, right = max(left, low), min(right, high)
        if left < right:
            lines.append(f"     RECT  {left:g} {bottom:g} {right:g} {top:g} ;")
    body = "\n".join(line for index, line in enumerate(lines)
                     if not (line.split()[0] == "LAYER" and (index + 1 == len(lines) or lines[index + 1].split()[0] == "LAYER")))
    result = text[:match.start(1)] + body + "\n" + text[match.end(1):]

    used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", result, re.M))
    if used & set(CHIP_LAYERS):
        print(f"the abstract uses {sorted(used & set(CHIP_LAYERS))}, which belong to the chip grid")
        return 1
    open(args.out, "w").write(result)
    for name in sorted(extents):
        low, high = extents[name]
        print(f"{name}: covered from {low:.3f} to {high:.3f} um of {width:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
