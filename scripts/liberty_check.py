#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0


class Unparsed(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|\n|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Unparsed(f"line {line}: unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group()
        if token.startswith("/*") or token == "\\\n":
            line += token.count("\n")
            continue
        yield line, token
        line += token.count("\n")
    if text[position:].strip():
        raise Unparsed(f"line {line}: unexpected text at the end")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = [item for item in tokens(text)]
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(stream) and stream[index][1] == "\n":
            index += 1
        return stream[index] if index < len(stream) else (stream[-1][0], None)

    def take(expected=None, skip_newlines=True):
        nonlocal index
        line, token = peek(skip_newlines)
        if token is None or (expected is not None and token != expected):
            raise Unparsed(f"line {line}: expected {expected or 'a token'}, found {token!r}")
        index += 1
        return line, token

    def arguments():
        values = []
        take("(")
        while True:
            line, token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(unquote(token))

    def body(group):
        while True:
            line, token = peek()
            if token == "}":
                take("}")
                return
            if token is None:
                raise Unparsed(f"line {line}: group {group.kind} is not closed")
            take()
            name = token
            line, token = peek()
            # A simple attribute may also end at the line's end, as the area
            # that write_timing_model writes does.
            if token == ":":
                take(":")
                words = []
                while True:
                    line, token = peek(skip_newlines=False)
                    if token in (";", "\n", "}", None):
                        if token in (";", "\n"):
                            take(token, skip_newlines=False)
                        break
                    take(skip_newlines=False)
                    words.append(unquote(token))
                if not words:
                    raise Unparsed(f"line {line}: attribute {name} has no value")
                group.attributes[name] = " ".join(words)
            elif token == "(":
                values = arguments()
                line, token = peek(skip_newlines=False)
                if token == "\n":
                    line, token = peek()
                if token == "{":
                    take("{")
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if token == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise Unparsed(f"line {line}: {name} followed by {token!r}")

    line, kind = take()
    root = Group(kind, arguments(), line)
    take("{")
    body(root)
    if peek()[1] is not None:
        raise Unparsed(f"line {peek()[0]}: text after the library group")
    return root


# TABLES
def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        self.line = group.line
        template = group.args[0] if group.args else "scalar"
        self.variables = []
        self.indices = []
        if template != "scalar":
            if template not in templates:
                raise Unparsed(f"line {group.line}: unknown template {template}")
            variables, indices = templates[template]
            if len(variables) > 2:
                raise Unparsed(f"line {group.line}: template {template} has {len(variables)} variables")
            for number, variable in enumerate(variables, 1):
                own = group.complex.get(f"index_{number}")
                self.variables.append(variable)
                self.indices.append(numbers(own[0]) if own else indices[number - 1])
        rows = group.complex.get("values")
        if not rows or set(group.attributes) or set(group.complex) - {"values", "index_1", "index_2"} or group.groups:
            raise Unparsed(f"line {group.line}: table {group.kind} holds more than indices and values")
        self.values = numbers(rows[0])
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            raise Unparsed(f"line {group.line}: {len(self.values)} values for {size} index points")

    def at(self, point):
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        columns = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * columns:(row + 1) * columns], point[self.variables[1]])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, point[self.variables[0]])


# Outside its index a table is extended along its end segment, as the timer does.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    left = right - 1
    share = (x - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


# ARCS OF A VIEW
CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {
    "check": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "edge": {"cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"},
    "tree": {"cell_rise": "rise", "cell_fall": "fall"},
}
PIN_ATTRIBUTES = {"direction", "capacitance", "clock", "max_capacitance", "max_transition", "function"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}


def view_arcs(path):
    library = parse(Path(path).read_text())
    units = library.attributes.get("time_unit", "1ns")
    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(units)
    load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}.get(load_unit[1].lower(), float("nan"))
    if time_scale is None or load_scale != load_scale:
        raise Unparsed(f"units {units} and {load_unit} are not handled")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attributes]
        indices = [numbers(template.complex[f"index_{n}"][0]) for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in the library, expected one")
    cell = cells[0]
    unknown = [group.kind for group in cell.groups if group.kind not in ("pin", "bus")]
    if unknown or set(cell.attributes) - {"area", "is_macro_cell", "dont_use", "dont_touch", "interface_timing"}:
        raise Unparsed(f"cell {cell.args[0]} holds {sorted(set(unknown)) or sorted(cell.attributes)}")

    # A bus only gathers its bit pins, which carry the arcs.
    bit_pins = cell.children("pin")
    for bus in cell.children("bus"):
        if set(bus.attributes) - {"bus_type", "direction", "capacitance"} or set(g.kind for g in bus.groups) - {"pin"}:
            raise Unparsed(f"line {bus.line}: bus {bus.args[0]} holds more than its pins")
        bit_pins += bus.children("pin")
    arcs = {}
    pins = {}
    for pin in bit_pins:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction")
        extra = set(pin.attributes) - PIN_ATTRIBUTES
        if extra or set(group.kind for group in pin.groups) - {"timing"}:
            raise Unparsed(f"line {pin.line}: pin {name} holds {sorted(extra) or 'other groups'}")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            if set(timing.attributes) - TIMING_ATTRIBUTES or timing.complex:
                raise Unparsed(f"line {timing.line}: timing of {name} holds unknown attributes")
            family = ("check" if kind in CHECK_TYPES else "edge" if kind in EDGE_TYPES
                      else "tree" if kind in TREE_TYPES else None)
            if family is None:
                raise Unparsed(f"line {timing.line}: timing type {kind} on {name} is not handled")
            for table in timing.groups:
                if table.kind not in TABLES[family]:
                    raise Unparsed(f"line {table.line}: {table.kind} in a {kind} arc of {name}")
                measure = "transition" if table.kind.endswith("transition") else kind
                key = (measure, name, related, TABLES[family][table.kind])
                if key in arcs:
                    raise Unparsed(f"line {table.line}: {' '.join(key)} given twice")
                arcs[key] = (Table(table, templates), time_scale, load_scale)
    return library.attributes, pins, arcs


# FIGURES FROM THE TIMER
def timer_figures(path):
    figures = {}
    slews = {}
    loads = {}
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "arc" and len(fields) == 7:
            figures[tuple(fields[1:5])] = (float(fields[5]), fields[6])
        elif fields[0] == "slew" and len(fields) == 4:
            slews[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "done" and len(fields) == 2:
            complete = int(fields[1]) == len(figures)
        else:
            raise Unparsed(f"{path} line {number}: {line[:80]!r}")
    if not complete:
        raise Unparsed(f"{path} has no closing count, the timing run stopped early")
    return figures, slews, loads


def compare(view, figures, slews, loads):
    header, pins, arcs = view_arcs(view)
    rows = []
    missing = []
    for key, (table, time_scale, load_scale) in sorted(arcs.items()):
        measure, pin, related, transition = key
        if key not in figures:
            missing.append(f"{measure} {pin} {related} {transition} is in the view and not in the timer")
            continue
        edge = "fall" if "falling" in measure else "rise"
        point = {
            "total_output_net_capacitance": loads.get(pin, 0.0) / load_scale,
            "related_pin_transition": slews.get((related, edge), 0.0) / time_scale,
            "constrained_pin_transition": slews.get((pin, transition), 0.0) / time_scale,
            "input_net_transition": slews.get((related, edge), 0.0) / time_scale,
        }
        for variable in table.variables:
            if variable not in point or (variable == "total_output_net_capacitance" and pin not in loads):
                raise Unparsed(f"line {table.line}: no timer value for {variable} of {pin}")
        value = table.at(point) * time_scale
        timer, where = figures[key]
        rows.append((abs(value - timer), value, timer, key, where))
    for key in sorted(set(figures) - set(arcs)):
        missing.append(f"{' '.join(key)} is in the timer and not in the view")
    return header, pins, rows, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--timer", action="append", default=[], metavar="CORNER=TSV")
    parser.add_argument("--listed", type=int, default=5)
    parser.add_argument("--arcs", help="TSV of every compared arc")
    args = parser.parse_args()
    table = open(args.arcs, "w") if args.arcs else None
    views = dict(item.split("=", 1) for item in args.view)
    timers = dict(item.split("=", 1) for item in args.timer)
    failed = False
    for corner in views:
        view = Path(views[corner])
        timer = Path(timers.get(corner, ""))
        if not view.is_file():
            print(f"CHECK liberty {corner} FAIL no view {view}")
            failed = True
            continue
        if not timer.is_file():
            print(f"CHECK liberty {corner} FAIL no timer figures {timer}")
            failed = True
            continue
        try:
            header, pins, rows, missing = compare(view, *timer_figures(timer))
        except (Unparsed, ValueError, KeyError, IndexError) as error:
            print(f"CHECK liberty {corner} FAIL unparsed: {error}")
            failed = True
            continue
        over = [row for row in rows if row[0] > TOLERANCE_PS]
        for difference, value, timer_value, key, where in rows if table else []:
            table.write("\t".join([corner, *key, f"{value:.4f}", f"{timer_value:.4f}", f"{difference:.4f}"]) + "\n")
        for row in sorted(rows, key=lambda row: row[0], reverse=True)[:args.listed]:
            difference, value, timer_value, (measure, pin, related, transition), where = row
            print(f"worst {corner} {measure} {pin} {transition} from {related}: view {value:.2f} ps, "
                  f"timer {timer_value:.2f} ps, difference {difference:.2f} ps ({where})")
        for measure in sorted(set(row[3][0] for row in rows)):
            group = [row for row in rows if row[3][0] == measure]
            worst = max(group, key=lambda row: row[0])
            print(f"arcs {corner} {measure}: {len(group)}, {sum(row[0] > TOLERANCE_PS for row in group)} over "
                  f"{TOLERANCE_PS:g} ps, worst {worst[0]:.2f} ps ({worst[3][1]} {worst[3][3]}, view "
                  f"{worst[1] - worst[2]:+.2f} ps against the timer)")
        for line in missing[:args.listed]:
            print(f"missing {corner} {line}")
        worst = max(rows, key=lambda row: row[0], default=(0.0, 0, 0, ("none", "", "", ""), ""))
        summary = (f"{len(rows)} arcs on {len(pins)} pins, worst difference {worst[0]:.2f} ps "
                   f"({worst[3][0]} {worst[3][1]} {worst[3][3]})")
        corner_failed = bool(over or missing or not rows)
        detail = ""
        if over:
            detail += f", {len(over)} arcs over {TOLERANCE_PS:g} ps"
        if missing:
            detail += f", {len(missing)} arcs in only one of view and timer"
        print(f"CHECK liberty {corner} {'FAIL' if corner_failed else 'PASS'} {summary}{detail}")
        failed |= corner_failed
    if not views:
        print("CHECK liberty FAIL no view given")
        failed = True
    print(f"CHECK liberty {'FAIL' if failed else 'PASS'} {', '.join(views)} within {TOLERANCE_PS:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
