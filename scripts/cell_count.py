#!/usr/bin/env python3
"""Count the cells of a hierarchical netlist by unit of the top module."""

import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def read_cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def submodules(modules, module):
    found = {}
    for cell_type, _ in modules.get(module, []):
        if cell_type in modules:
            found[cell_type] = found.get(cell_type, 0) + 1
    return found


def tally(modules, module, areas, totals):
    for cell_type, _ in modules.get(module, []):
        if cell_type in modules:
            tally(modules, cell_type, areas, totals)
            continue
        if cell_type not in areas:
            sys.exit(f"cell_count: no LEF size for {cell_type}")
        base = cell_type.split("_ASAP7")[0]
        if base.startswith("fakeram"):
            totals["macros"] += 1
            totals["macro_area"] += areas[cell_type]
            continue
        totals["cells"] += 1
        totals["area"] += areas[cell_type]
        if base.startswith(FLOP_PREFIXES):
            totals["flops"] += 1
        if base.startswith("ICG"):
            totals["gates"] += 1
        if cell_type.endswith("_SL"):
            totals["slvt"] += 1


def new_totals(module):
    return {"module": module, "cells": 0, "flops": 0, "gates": 0, "slvt": 0, "macros": 0,
            "area": 0.0, "macro_area": 0.0}


def module_label(module):
    return module.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cromarty_mtc")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: top module {args.top} not in {args.netlist}")
    areas = read_cell_areas(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))

    units = {}
    for cell_type, name in modules[args.top]:
        unit = name.split(".")[0]
        totals = units.setdefault(unit, new_totals(cell_type if cell_type in modules else "(top)"))
        if cell_type in modules:
            tally(modules, cell_type, areas, totals)
        else:
            tally({"_": [(cell_type, name)]}, "_", areas, totals)

    # Loose top-level cells (port buffers, ties) count as one row.
    rows = []
    glue = new_totals("(top)")
    for unit, totals in units.items():
        if totals["module"] == "(top)":
            for key in ("cells", "flops", "gates", "slvt", "macros", "area", "macro_area"):
                glue[key] += totals[key]
        else:
            rows.append((unit, totals))
    rows.sort(key=lambda row: -row[1]["cells"])
    if glue["cells"]:
        rows.append(("top level", glue))

    grand = {key: sum(row[1][key] for row in rows) for key in ("cells", "flops", "gates", "slvt", "macros", "area", "macro_area")}
    if grand["cells"] == 0:
        sys.exit("cell_count: no cells found")

    lines = [f"{'unit':<22} {'module':<16} {'cells':>8} {'flops':>7} {'gates':>6} {'slvt':>7} {'area_um2':>10}"]
    for unit, totals in rows:
        if totals["cells"] == 0 and totals["macros"]:
            continue
        lines.append(f"{unit:<22} {module_label(totals['module'])[:16]:<16} {totals['cells']:>8} "
                     f"{totals['flops']:>7} {totals['gates']:>6} {totals['slvt']:>7} {totals['area']:>10.1f}")
        groups = {}
        for child_type, children in submodules(modules, totals["module"]).items():
            label = module_label(child_type)
            child = groups.setdefault(label, new_totals(label))
            child["count"] = child.get("count", 0) + children
            for _ in range(children):
                tally(modules, child_type, areas, child)
        for label, child in sorted(groups.items()):
            lines.append(f"  {label + ' x' + str(child['count']):<36} {child['cells']:>8} "
                         f"{child['flops']:>7} {child['gates']:>6} {child['slvt']:>7} {child['area']:>10.1f}")
    lines.append(f"{'total':<22} {'':<16} {grand['cells']:>8} {grand['flops']:>7} {grand['gates']:>6} "
                 f"{grand['slvt']:>7} {grand['area']:>10.1f}")
    lines.append(f"standard cells {grand['cells']} ({grand['area']:.1f} um2), macros {grand['macros']} "
                 f"({grand['macro_area']:.1f} um2), SLVT {100.0 * grand['slvt'] / grand['cells']:.1f}% of cells")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
