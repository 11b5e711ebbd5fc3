import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"CHECK abutment FAIL {message}")
    sys.exit(1)


def read_abstract(path):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = 1
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(path, options)
    cells = [cell for cell in layout.each_cell() if cell.name != "OUTLINE"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} macros, expected one")
    return layout, cells[0]


def directions(path):
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", open(path).read(), re.M | re.S):
        match = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        found[name] = match.group(1) if match else None
    return found


# Shapes of one instance, by metal layer: (box, pin name or None).
def shapes(layout, cell, shift):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, _, purpose = info.name.rpartition(".")
        if purpose not in ("PIN", "OBS"):
            continue
        for shape in cell.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                fail(f"unexpected {shape} on {info.name}")
            pin = shape.property(1) if purpose == "PIN" else None
            if purpose == "PIN" and not pin:
                fail(f"a pin shape on {info.name} has no pin name")
            # A polygon is split into boxes, so that touching is decided on boxes alone.
            region = kdb.Region(shape.polygon) if not shape.is_box() else kdb.Region(shape.box)
            for box in region.decompose_trapezoids_to_region().each():
                found.setdefault(base, []).append((box.bbox().moved(shift, 0), pin))
    return found


def touching(first, second):
    return (first.left <= second.right and second.left <= first.right
            and first.bottom <= second.top and second.bottom <= first.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--west-prefix", default="chain_out_")
    parser.add_argument("--east-prefix", default="chain_in_")
    args = parser.parse_args()

    try:
        layout, cell = read_abstract(args.lef)
    except RuntimeError as error:
        fail(f"cannot read {args.lef}: {error}")
    outline = [shape.box for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"
               for shape in cell.shapes(index).each()]
    if len(outline) != 1:
        fail(f"{args.lef} gives no single SIZE outline")
    width = outline[0].width()
    height = outline[0].height()
    dbu = layout.dbu

    # TWO INSTANCES
    # The west instance at the origin, the east one a die width further.
    row = kdb.Layout()
    row.dbu = dbu
    top = row.create_cell("row")
    macro = row.create_cell(cell.name)
    macro.copy_tree(cell)
    top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(0, 0)))
    top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(width, 0)))
    placed = [instance.trans.disp.x for instance in top.each_inst()]
    if sorted(placed) != [0, width]:
        fail(f"instances placed at {placed}")
    west = shapes(layout, cell, 0)
    east = shapes(layout, cell, width)

    # CHAIN PARTNERS
    pin_shapes = {}
    for layer, items in west.items():
        for box, pin in items:
            if pin:
                pin_shapes.setdefault(pin, []).append((layer, box))
    kinds = directions(args.lef)
    outgoing = sorted(pin for pin in pin_shapes if pin.startswith(args.west_prefix))
    incoming = sorted(pin for pin in pin_shapes if pin.startswith(args.east_prefix))
    if not outgoing:
        fail(f"no {args.west_prefix}* pins in {args.lef}")
    problems = []
    partners = {}
    for pin in outgoing:
        partner = args.east_prefix + pin[len(args.west_prefix):]
        partners[pin] = partner
        if partner not in pin_shapes:
            problems.append(f"{pin} has no partner {partner}")
            continue
        if {kinds.get(pin), kinds.get(partner)} != {"INPUT", "OUTPUT"}:
            problems.append(f"{pin} is {kinds.get(pin)} and {partner} {kinds.get(partner)}")
        mine = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in pin_shapes[pin])
        theirs = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in pin_shapes[partner])
        if len(mine) != len(theirs):
            problems.append(f"{pin} has {len(mine)} shapes and {partner} {len(theirs)}")
            continue
        for (layer, left, bottom, right, top_edge), (other_layer, other_left, other_bottom, other_right, other_top) \
                in zip(mine, theirs):
            offset = (other_bottom - bottom) * dbu
            if layer != other_layer:
                problems.append(f"{pin} on {layer}, {partner} on {other_layer}")
            elif right != width or other_left != 0:
                problems.append(f"{pin} ends {(width - right) * dbu:.3f} um and {partner} starts "
                                f"{other_left * dbu:.3f} um from the abutted edge")
            elif offset or other_top - other_bottom != top_edge - bottom or other_right - other_left != right - left:
                problems.append(f"{pin} {(right - left) * dbu:.3f} x {(top_edge - bottom) * dbu:.3f} um at "
                                f"y {bottom * dbu:.3f}, {partner} {(other_right - other_left) * dbu:.3f} x "
                                f"{(other_top - other_bottom) * dbu:.3f} um at y {other_bottom * dbu:.3f}")
    for pin in incoming:
        if args.west_prefix + pin[len(args.east_prefix):] not in pin_shapes:
            problems.append(f"{pin} has no partner {args.west_prefix + pin[len(args.east_prefix):]}")

    # EVERYTHING THAT MEETS ACROSS THE EDGE
    # Only a chain pin and its own partner may touch. Boxes that share only a
    # corner count as touching.
    joined = 0
    for layer in sorted(set(west) | set(east)):
        near_west = [item for item in west.get(layer, []) if item[0].right >= width]
        near_east = [item for item in east.get(layer, []) if item[0].left <= width]
        for box, pin in near_west:
            for other, other_pin in near_east:
                if not touching(box, other):
                    continue
                if pin and other_pin and partners.get(pin) == other_pin:
                    joined += 1
                    continue
                what = f"{pin or 'obstruction'} {box} meets {other_pin or 'obstruction'} {other.moved(-width, 0)}"
                problems.append(f"{layer}: {what} of the east instance")

    for line in problems[:20]:
        print(f"problem {line}")
    summary = (f"{len(outgoing)} {args.west_prefix}* pins against {len(incoming)} {args.east_prefix}* pins, "
               f"{joined} pin shapes joined at the {width * dbu:.3f} um edge of a {width * dbu:.3f} x "
               f"{height * dbu:.3f} um macro")
    if problems:
        print(f"CHECK abutment FAIL {len(problems)} problems, {summary}")
        return 1
    print(f"CHECK abutment PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
