import argparse
import re
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005  # the core is rounded to whole rows and sites
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO_UM = 5.0
CHANNEL_UM = 10.0
EDGE_STRIP_UM = 14.0
CHAIN_LOW_UM = 5.0
CHAIN_HIGH_UM = 35.0
CORE_CHAINS = 15
BALANCE = 0.10
SETTINGS = {
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "CORE_UTILIZATION_TARGET": "0.53",
    "CORE_ASPECT_TARGET": "1.5",
    "MACRO_PLACE_HALO": "5 5",
    "MACRO_ROWS_HALO_X": "5",
    "MACRO_ROWS_HALO_Y": "5",
    "SCAN_CHAINS": "16",
}
FLOW_CHECKS = ["sdc_names", "check_setup", "placement", "macros", "grid_VDD", "grid_VSS"]


class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, bool(passed), detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_flow_checks(path, checker):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        checker.check("flow_checks", False, f"report missing: {error}")
        return {}
    checks, figures = {}, {}
    for line in lines:
        words = line.split(" ", 3)
        if len(words) >= 3 and words[0] == "CHECK" and words[2] in ("PASS", "FAIL"):
            checks[words[1]] = (words[2] == "PASS", words[3] if len(words) > 3 else "")
        elif len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
        else:
            checker.check("flow_checks", False, f"unparsed line: {line!r}")
            return figures
    missing = [name for name in FLOW_CHECKS if name not in checks]
    failing = [f"{name} ({checks[name][1][:200]})" for name in checks if not checks[name][0]]
    checker.check("flow_checks", not missing and not failing and lines,
                  f"{len(checks)} checks, missing {missing}, failing {failing}")
    return figures


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def instance_area(block, macros):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() == macros:
            total += um(master.getWidth(), block) * um(master.getHeight(), block)
    return total


def macro_name(inst):
    return re.sub(r"/u_macro$", "", inst.getName())


def check_settings(checker, settings):
    wrong = {key: settings.get(key) for key, value in SETTINGS.items() if settings.get(key) != value}
    checker.check("settings", not wrong, f"expected {SETTINGS}, differing {wrong}")


def check_core(checker, block, synth_block):
    core = block.getCoreArea()
    width, height = um(core.dx(), block), um(core.dy(), block)
    cells, macros = instance_area(synth_block, False), instance_area(synth_block, True)
    utilization = (cells + macros) / (width * height)
    checker.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.2f}% of a {width:.3f} x {height:.3f} um core from "
                  f"{cells:.1f} um2 of synthesized cells and {macros:.1f} um2 of macros")
    aspect = width / height
    checker.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.4f}")


def check_macros(checker, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite()
    row_x, row_y = rows[0].getOrigin()
    grid = max(block.getDataBase().getTech().getManufacturingGrid(), 1)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = round(HALO_UM * dbu)

    errors = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getOrient() not in ("R0", "MY"):
            errors.append(f"{macro_name(inst)} is {inst.getOrient()}")
        if box.xMin() % grid or box.yMin() % grid:
            errors.append(f"{macro_name(inst)} is off the manufacturing grid")
        if (box.xMin() - row_x) % site.getWidth() or (box.yMin() - row_y) % site.getHeight():
            errors.append(f"{macro_name(inst)} is off the placement sites")
    checker.check("macro_orientation_grid", len(macros) == 9 and not errors,
                  f"{len(macros)} macros {errors}")

    # Keep-outs: no cell and no row inside a macro's halo.
    intruders = []
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1
        for cell in block.getInsts():
            if cell.getMaster().isBlock():
                continue
            cell_box = cell.getBBox()
            if cell_box.xMin() < x1 and x0 < cell_box.xMax() and cell_box.yMin() < y1 and y0 < cell_box.yMax():
                intruders.append(f"{cell.getName()} in the halo of {macro_name(inst)}")
        for row in rows:
            row_box = row.getBBox()
            if row_box.xMin() < x1 and x0 < row_box.xMax() and row_box.yMin() < y1 and y0 < row_box.yMax():
                intruders.append(f"{row.getName()} in the halo of {macro_name(inst)}")
    checker.check("halos", not intruders, f"{len(intruders)} intrusions {intruders[:5]}")

    # Strips of rows between facing macros, and between a macro and the core
    # edge, are either absent or wide enough for logic and taps.
    narrow = []
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        for other in macros[index + 1:]:
            other_box = other.getBBox()
            y_overlap = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
            x_overlap = min(box.xMax(), other_box.xMax()) - max(box.xMin(), other_box.xMin())
            if y_overlap > 0:
                gap = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax())
                pitch = site.getWidth()
            elif x_overlap > 0:
                gap = max(other_box.yMin() - box.yMax(), box.yMin() - other_box.yMax())
                pitch = site.getHeight()
            else:
                continue
            rows_um = um(gap - 2 * halo, block)
            if gap - 2 * halo >= pitch and rows_um < CHANNEL_UM:
                narrow.append(f"{macro_name(inst)}-{macro_name(other)} {rows_um:.2f} um")
        for side, gap in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax()),
                          ("south", box.yMin() - core.yMin()), ("north", core.yMax() - box.yMax())):
            pitch = site.getWidth() if side in ("west", "east") else site.getHeight()
            # A gap inside the halo holds no rows: the strip is absent.
            rows_um = um(gap - halo, block)
            if gap - halo >= pitch and rows_um < EDGE_STRIP_UM:
                narrow.append(f"{macro_name(inst)} {side} edge {rows_um:.2f} um")
    checker.check("channels", not narrow, f"narrow strips {narrow}")


def pin_place(bterm, block):
    bpins = list(bterm.getBPins())
    if not bpins or bpins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    box = list(bpins[0].getBoxes())[0]
    die = block.getDieArea()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    if box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    elif box.yMin() == die.yMin():
        side = "south"
    elif box.yMax() == die.yMax():
        side = "north"
    else:
        side = "inside"
    return side, x, y, box.getTechLayer().getName()


def bit_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def check_pins(checker, block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        places[bterm.getName()] = pin_place(bterm, block)
    unplaced = [name for name, place in places.items() if place is None]
    checker.check("pins_placed", not unplaced and places, f"{len(places)} ports, unplaced {unplaced[:5]}")
    if unplaced:
        return

    north = [name for name, place in places.items() if place[0] in ("north", "inside")]
    checker.check("pins_north", not north, f"pins on the north edge or inside {north[:5]}")

    def chain(prefix):
        data = sorted((name for name in places if name.startswith(f"{prefix}_data[")), key=bit_order)
        return [f"{prefix}_valid"] + data + [f"{prefix}_ready"]

    west, east = chain("chain_in"), chain("chain_out")
    errors = []
    if len(west) != 66 or len(east) != 66:
        errors.append(f"{len(west)} west and {len(east)} east chain pins")
    low, high = die.yMin() + CHAIN_LOW_UM * block.getDbUnitsPerMicron(), die.yMin() + CHAIN_HIGH_UM * block.getDbUnitsPerMicron()
    previous_y = None
    for index, (west_name, east_name) in enumerate(zip(west, east)):
        west_place, east_place = places.get(west_name), places.get(east_name)
        if west_place is None or east_place is None:
            errors.append(f"{west_name} or {east_name} missing")
            continue
        layer = "M4" if index % 2 == 0 else "M6"
        if west_place[0] != "west" or east_place[0] != "east":
            errors.append(f"{west_name} on {west_place[0]}, {east_name} on {east_place[0]}")
        if west_place[2] != east_place[2]:
            errors.append(f"{west_name} at y {west_place[2]}, {east_name} at y {east_place[2]}")
        if west_place[3] != layer or east_place[3] != layer:
            errors.append(f"{west_name} on {west_place[3]}, {east_name} on {east_place[3]}, {layer} expected")
        if not low <= west_place[2] <= high:
            errors.append(f"{west_name} at {um(west_place[2], block):.3f} um")
        if previous_y is not None and west_place[2] <= previous_y:
            errors.append(f"{west_name} out of order")
        previous_y = west_place[2]
    checker.check("chain_pins", not errors, f"{len(west)} pairs, errors {errors[:5]}")

    # No macro or halo faces the chain pins within a channel's reach of the edge.
    dbu = block.getDbUnitsPerMicron()
    ys = [places[name][2] for name in west + east if places.get(name)]
    reach, halo = round(2 * CHANNEL_UM * dbu), round(HALO_UM * dbu)
    facing = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.yMin() - halo < max(ys) and min(ys) < box.yMax() + halo and \
                (box.xMin() - halo < die.xMin() + reach or box.xMax() + halo > die.xMax() - reach):
            facing.append(macro_name(inst))
    checker.check("chain_pin_clearance", not facing, f"macros facing the chain pins {facing}")

    third = die.dx() / 3
    regions = {
        "patch": (lambda name: name.startswith("patch_"), 0, 1),
        "test, clocks, resets": (lambda name: name.startswith(("scan_", "test_mode", "core_clk", "fab_clk")) or
                                 name.endswith("_rst_n"), 1, 2),
        "AHB": (lambda name: name.startswith("ahb_"), 2, 3),
    }
    errors = []
    counted = 0
    for label, (member, start, end) in regions.items():
        for name, place in places.items():
            if not member(name):
                continue
            counted += 1
            if place[0] != "south" or not die.xMin() + start * third <= place[1] <= die.xMin() + end * third:
                errors.append(f"{name} ({label}) at {place[0]} x {um(place[1], block):.2f}")
    expected = len(places) - 132
    checker.check("south_pins", not errors and counted == expected,
                  f"{counted} of {expected} south ports, errors {errors[:5]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


class ClockTracer:
    def __init__(self):
        self.cache = {}

    def port(self, net):
        seen = []
        while net is not None:
            if net.getName() in self.cache:
                found = self.cache[net.getName()]
                break
            seen.append(net.getName())
            bterms = list(net.getBTerms())
            if bterms:
                found = bterms[0].getName()
                break
            source = driver(net)
            if source is None:
                found = None
                break
            cell = source.getInst()
            master = cell.getMaster().getName()
            if re.match(r"^(BUF|HB|INV|CKINV)", master):
                net = cell.findITerm("A").getNet()
            elif master.startswith("ICG"):
                net = cell.findITerm("CLK").getNet()
            else:
                found = None
                break
        else:
            found = None
        for name in seen:
            self.cache[name] = found
        return found


def scan_successors(net):
    """Scan flops and scan ports reached from a net through buffers only."""
    flops, ports, stack, seen = [], [], [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out["))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif is_buffer(inst) and iterm.getMTerm().getName() == "A":
                stack.append(inst.findITerm("Y").getNet())
    return flops, ports


def check_scan(checker, block):
    tracer = ClockTracer()
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("DFFASRHQNx1")]
    checker.check("scan_flops", scan_flops and not plain, f"{len(scan_flops)} scan flops, non-scan {plain[:5]}")

    chains, errors, visited = [], [], set()
    for index in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            errors.append(f"scan_in[{index}] unconnected")
            chains.append([])
            continue
        members, net, end = [], scan_in.getNet(), None
        while True:
            flops, ports = scan_successors(net)
            if len(flops) + len(ports) != 1:
                errors.append(f"chain {index} forks or stops after {len(members)} flops "
                              f"({[f.getName() for f in flops][:3]} {ports})")
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop.getName() in visited:
                errors.append(f"chain {index} loops at {flop.getName()}")
                break
            visited.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{index}]":
            errors.append(f"chain {index} ends at {end}")
        chains.append(members)
    checker.check("scan_chains", not errors, f"{len(chains)} chains, errors {errors[:5]}")

    domains, mixed = [], []
    for index, members in enumerate(chains):
        clocks = {tracer.port(flop.findITerm("CLK").getNet()) for flop in members}
        domains.append(clocks)
        expected = {"core_clk"} if index < CORE_CHAINS else {"fab_clk"}
        if clocks != expected:
            mixed.append(f"chain {index} clocks {sorted(map(str, clocks))}")
    checker.check("scan_clocks", not mixed, f"chains 0-14 core_clk, 15 fab_clk, errors {mixed}")

    lengths = [len(members) for members in chains[:CORE_CHAINS]]
    balanced = lengths and min(lengths) > 0 and max(lengths) <= (1 + BALANCE) * min(lengths)
    checker.check("scan_balance", balanced, f"core chains {min(lengths, default=0)} to {max(lengths, default=0)} "
                  f"flops, fab chain {len(chains[CORE_CHAINS]) if len(chains) > CORE_CHAINS else 0}")

    missing = sorted(set(scan_flops) - visited)
    checker.check("scan_coverage", not missing, f"{len(visited)} of {len(scan_flops)} scan flops in chains, "
                  f"missing {missing[:5]}")

    # The last flop of a chain must not be a synchronizer's first stage.
    first_stages = []
    for index, members in enumerate(chains):
        if not members:
            continue
        last = members[-1]
        net = last.findITerm("D").getNet()
        while net is not None:
            source = driver(net)
            if source is None:
                break
            inst = source.getInst()
            if is_buffer(inst):
                net = inst.findITerm("A").getNet()
                continue
            if re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
                if tracer.port(inst.findITerm("CLK").getNet()) != tracer.port(last.findITerm("CLK").getNet()):
                    first_stages.append(f"chain {index} ends on {last.getName()}")
            break
    checker.check("scan_ends", not first_stages, f"{first_stages}")

    scan_en = block.findBTerm("scan_en")
    enables = []
    for name, inst in scan_flops.items():
        net = inst.findITerm("SE").getNet()
        while net is not None and not list(net.getBTerms()):
            source = driver(net)
            net = source.getInst().findITerm("A").getNet() if source and is_buffer(source.getInst()) else None
        if net is None or scan_en is None or net.getName() != scan_en.getNet().getName():
            enables.append(name)
    checker.check("scan_enable", not enables, f"{len(enables)} scan flops with SE not on scan_en {enables[:3]}")


def check_supply(checker, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer("M7").getRoutingLevel()
    above, pins = [], {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer()]
                for layer in layers:
                    if layer.getRoutingLevel() > top:
                        above.append(f"{net.getName()} on {layer.getName()}")
        for bterm in net.getBTerms():
            pins[net.getName()] = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    checker.check("supply_layers", not above and pins.get("VDD") == {"M7"} and pins.get("VSS") == {"M7"},
                  f"shapes above M7 {sorted(set(above))[:3]}, supply pins {pins}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-checks", required=True)
    args = parser.parse_args()

    checker = Checker()
    _, block = read_block(args.placed)
    _, synth_block = read_block(args.synth)
    check_settings(checker, read_settings(args.config))
    check_core(checker, block, synth_block)
    check_macros(checker, block)
    check_pins(checker, block)
    check_scan(checker, block)
    check_supply(checker, block)
    figures = read_flow_checks(args.flow_checks, checker)
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")

    failed = checker.failed()
    print(f"{len(checker.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
