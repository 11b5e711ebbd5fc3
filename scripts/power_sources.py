"""IR-drop feed points where the chip's assumed M8 straps cross the block's M7 straps.

Run with: openroad -python -no_init -no_splash -exit scripts/power_sources.py -- ODB TOML [--write]
Without --write the sources in TOML must equal the computed ones, or the script exits 1.
"""
import re
import sys

import odb
from openroad import Design, Tech

# The chip's M8 straps run east to west, VDD centred 10 um above the block's
# south edge and every 40 um after it, VSS 20 um above each VDD strap.
FIRST_STRAP_UM = {"VDD": 10.0, "VSS": 30.0}
RAIL_PITCH_UM = 40.0


def strap_centres(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"CHECK power_sources FAIL no net {net_name}")
    centres = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getDY() <= box.getDX():
                continue
            centres.add((box.xMin() + box.xMax()) // 2)
    return sorted(centres)


def feed_points(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    points = {}
    for net_name, first in FIRST_STRAP_UM.items():
        xs = strap_centres(block, net_name, "M7")
        if not xs:
            sys.exit(f"CHECK power_sources FAIL no M7 straps on {net_name}")
        ys = []
        y = die.yMin() / units + first
        while y < die.yMax() / units:
            ys.append(y)
            y += RAIL_PITCH_UM
        points[net_name] = [["M7", round(x / units, 3), round(y, 3)] for x in xs for y in ys]
    return points


def format_points(points):
    return "[" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]"


def main():
    args = [a for a in sys.argv[1:] if a != "--"]
    write = "--write" in args
    args = [a for a in args if a != "--write"]
    if len(args) != 2:
        sys.exit("CHECK power_sources FAIL usage: ODB TOML [--write]")
    odb_path, toml_path = args

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    points = feed_points(design.getBlock())

    text = open(toml_path).read()
    failed = False
    for net_name, net_points in points.items():
        pattern = re.compile(rf"^sources\.{net_name} = .*$", re.M)
        line = f"sources.{net_name} = {format_points(net_points)}"
        found = pattern.search(text)
        if found is None:
            sys.exit(f"CHECK power_sources FAIL no sources.{net_name} line in {toml_path}")
        if write:
            text = text[:found.start()] + line + text[found.end():]
        elif found.group(0) != line:
            failed = True
            print(f"sources.{net_name} in {toml_path} differs from the layout's {len(net_points)} points")
    if write:
        open(toml_path, "w").write(text)
    counts = " ".join(f"{name}={len(p)}" for name, p in points.items())
    print(f"CHECK power_sources {'FAIL' if failed else 'PASS'} {counts}")
    sys.exit(1 if failed else 0)


main()
