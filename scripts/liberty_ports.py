#!/usr/bin/env python3
import argparse
import bisect
import collections
import fnmatch
import re
import sys

DEFAULT_VIEWS = ["views/g1125/lrc_updater_slow.lib", "views/g1125/lrc_updater_fast.lib"]

# interfaces in the order of the integration notes, first match wins
INTERFACES = [
    ("ingress", ["ing_*"]),
    ("descriptor", ["dsc_*"]),
    ("egress", ["egr_*"]),
    ("core reset", ["core_rst_n"]),
    ("register port", ["cfg_*"]),
    ("scan, core_clk chains", ["scan_in[[]*]", "scan_out[[]*]"]),
    ("scan enable", ["scan_en"]),
]
CFG_SCAN = {"scan_in[15]", "scan_out[15]"}
CLOCKS = {"core_clk", "cfg_clk"}

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class CannotRun(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        piece = match.group(0)
        if not (piece.isspace() or piece == "\\\n" or piece.startswith("/*")):
            yield piece, line
        line += piece.count("\n")
        position = match.end()


def unquote(piece):
    return piece[1:-1] if piece.startswith('"') else piece


def inside(stack):
    # name the innermost pin or bus, which is what a cut file loses
    named = [group for group in stack if group.kind in ("pin", "bus", "cell")] or stack[-1:]
    group = named[-1]
    return f"{group.kind}({', '.join(group.args)}) opened at line {group.line}"


def parse(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")

    stream = list(tokens(text, path))
    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CannotRun(f"{path}: the file ends inside {inside(stack)}")
        piece, line = stream[index]
        if expected is not None and piece != expected:
            raise CannotRun(f"{path}:{line}: expected {expected!r}, found {piece!r}")
        index += 1
        return piece, line

    while index < len(stream):
        word, line = take()
        if word == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}:{line}: a closing brace with no open group")
            stack.pop()
            continue
        piece, _ = take()
        if piece == ":":
            values = []
            while True:
                value, _ = take()
                if value == ";":
                    break
                if value in "{}(":
                    raise CannotRun(f"{path}:{line}: attribute {word} has no closing semicolon")
                values.append(unquote(value))
            stack[-1].attributes[word] = " ".join(values)
        elif piece == "(":
            args = []
            while True:
                value, _ = take()
                if value == ")":
                    break
                if value != ",":
                    args.append(unquote(value))
            follow = stream[index][0] if index < len(stream) else None
            if follow == "{":
                take("{")
                group = Group(word, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if follow == ";":
                    take(";")
                stack[-1].attributes.setdefault(word, args)
        else:
            raise CannotRun(f"{path}:{line}: expected ':' or '(' after {word!r}, found {piece!r}")

    if len(stack) > 1:
        raise CannotRun(f"{path}: the file ends inside {inside(stack)}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CannotRun(f"{path}:{line}: a table index or value is not a number")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates, path):
        self.path = path
        self.line = group.line
        template = templates.get(group.name())
        if group.name() == "scalar":
            template = {"variables": [], "indices": []}
        if template is None:
            raise CannotRun(f"{path}:{group.line}: table template {group.name()!r} is not defined")
        self.variables = list(template["variables"])
        indices = list(template["indices"])
        for number, key in enumerate(["index_1", "index_2"]):
            if key in group.attributes:
                indices[number] = numbers(" ".join(group.attributes[key]), path, group.line)
        if "values" not in group.attributes:
            raise CannotRun(f"{path}:{group.line}: {group.kind} has no values")
        rows = [numbers(row, path, group.line) for row in group.attributes["values"]]
        self.indices = indices[:len(self.variables)]
        expected_rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        expected_columns = len(self.indices[-1]) if self.indices else 1
        if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
            raise CannotRun(f"{path}:{group.line}: {group.kind} does not match its template's size")
        self.rows = rows

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CannotRun(f"{self.path}:{self.line}: no operating point for {missing[0]}")
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def templates_of(library, path):
    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            if f"index_{number}" not in group.attributes:
                raise CannotRun(f"{path}:{group.line}: template {group.name()} has no index_{number}")
            variables.append(variable)
            indices.append(numbers(" ".join(group.attributes[f"index_{number}"]), path, group.line))
        templates[group.name()] = {"variables": variables, "indices": indices}
    return templates


def pins_of(cell, path):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            members = group.children("pin")
            if not members:
                raise CannotRun(f"{path}:{group.line}: bus {group.name()} holds no pin group")
            pins.extend(members)
    for pin in pins:
        if pin.attributes.get("direction") not in ("input", "output", "inout"):
            raise CannotRun(f"{path}:{pin.line}: pin {pin.name()} has no direction")
    return pins


def interface_of(name):
    if name in CFG_SCAN:
        return "scan, cfg_clk chain"
    for interface, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return interface
    return None


def read_view(path, point):
    library = parse(path)
    templates = templates_of(library, path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cell groups, expected one")
    corner = "{} V, {:g} C".format(library.attributes.get("nom_voltage", "?"),
                                   float(library.attributes.get("nom_temperature", "nan")))

    figures = collections.defaultdict(lambda: collections.defaultdict(list))
    untimed = collections.defaultdict(list)
    clock_tree = {}
    for pin in pins_of(cells[0], path):
        name = pin.name()
        direction = pin.attributes["direction"]
        arcs = pin.children("timing")
        if name in CLOCKS:
            for arc in arcs:
                kind = arc.attributes.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    delays = [Table(table, templates, path).at({"input_net_transition": point["clock"]})
                              for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                    if not delays:
                        raise CannotRun(f"{path}:{arc.line}: {kind} of {name} has no delay table")
                    clock_tree[(name, kind)] = min(delays) if kind.startswith("min") else max(delays)
            continue
        interface = interface_of(name)
        if interface is None:
            raise CannotRun(f"{path}:{pin.line}: pin {name} belongs to no interface")
        if not arcs:
            untimed[(interface, direction)].append(name)
            continue
        for arc in arcs:
            kind = arc.attributes.get("timing_type")
            related = arc.attributes.get("related_pin")
            if related is None:
                raise CannotRun(f"{path}:{arc.line}: a timing group of {name} has no related_pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = [table for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
                operating = {"related_pin_transition": point["clock"], "constrained_pin_transition": point["data"]}
                key = "setup" if kind == "setup_rising" else "hold"
                pick = max
            elif kind in ("rising_edge", "combinational"):
                tables = [table for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                operating = {"input_net_transition": point["clock"] if kind == "rising_edge" else point["data"],
                             "total_output_net_capacitance": point["load"]}
                # the writer puts the early times in the group with an sdf_cond
                early = "sdf_cond" in arc.attributes
                stem = "clock_to_output" if kind == "rising_edge" else "through"
                key = stem + ("_min" if early else "_max")
                pick = min if early else max
            else:
                raise CannotRun(f"{path}:{arc.line}: timing type {kind!r} of pin {name} is not read here")
            if not tables:
                raise CannotRun(f"{path}:{arc.line}: the {kind} group of {name} has no table")
            value = pick(Table(table, templates, path).at(operating) for table in tables)
            entry = figures[(interface, direction)]
            entry[key].append(value)
            entry["clocks"].append(related)
            entry["pins"].append(name)
    if not figures:
        raise CannotRun(f"{path}: no pin has a timing arc")
    return corner, figures, untimed, clock_tree


def span(values, pick):
    return f"{pick(values):.0f}" if values else "-"


def report(path, point, view):
    corner, figures, untimed, clock_tree = view
    print(f"{path} ({corner}); clock and data transition {point['clock']:g} and {point['data']:g} ps, "
          f"load {point['load']:g} fF; times in ps")
    header = f"{'interface':24} {'dir':6} {'clock':9} {'timed':>7} {'setup':>6} {'hold':>6} " \
             f"{'clk-out':>13} {'reset-out':>11}"
    print(header)
    order = [name for name, _ in INTERFACES] + ["scan, cfg_clk chain"]
    keys = sorted(set(figures) | set(untimed),
                  key=lambda key: (order.index(key[0]), key[1] != "input"))
    for interface, direction in keys:
        entry = figures.get((interface, direction), {})
        timed = len(set(entry.get("pins", [])))
        count = f"{timed}/{timed + len(untimed.get((interface, direction), []))}"
        clocks = ",".join(sorted(set(entry.get("clocks", [])) & CLOCKS)) or "-"
        low = entry.get("clock_to_output_min", [])
        high = entry.get("clock_to_output_max", [])
        output = f"{min(low):.0f} to {max(high):.0f}" if low and high else "-"
        through_low = entry.get("through_min", [])
        through_high = entry.get("through_max", [])
        through = f"{min(through_low):.0f} to {max(through_high):.0f}" if through_low and through_high else "-"
        print(f"{interface:24} {direction:6} {clocks:9} {count:>7} {span(entry.get('setup', []), max):>6} "
              f"{span(entry.get('hold', []), max):>6} {output:>13} {through:>11}")
    for clock in sorted(CLOCKS):
        low = clock_tree.get((clock, "min_clock_tree_path"))
        high = clock_tree.get((clock, "max_clock_tree_path"))
        if low is None or high is None:
            raise CannotRun(f"{path}: {clock} has no clock tree path")
        print(f"clock tree {clock}: {low:.0f} to {high:.0f}")
    print()


def timed_pins(view):
    figures = view[1]
    return {(key, tuple(sorted(set(entry["pins"])))) for key, entry in figures.items()}


def main():
    parser = argparse.ArgumentParser(description="Setup, hold and clock-to-output of the block's "
                                     "Liberty views, by interface")
    parser.add_argument("views", nargs="*", default=DEFAULT_VIEWS)
    parser.add_argument("--clock-transition", type=float, default=20.0, help="ps at the clock pin")
    parser.add_argument("--data-transition", type=float, default=20.0, help="ps at the data pins")
    parser.add_argument("--load", type=float, default=5.0, help="fF on every output")
    arguments = parser.parse_args()
    point = {"clock": arguments.clock_transition, "data": arguments.data_transition, "load": arguments.load}

    try:
        views = [read_view(path, point) for path in arguments.views]
        if any(timed_pins(view) != timed_pins(views[0]) for view in views[1:]):
            raise CannotRun("the views do not time the same pins")
    except CannotRun as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for path, view in zip(arguments.views, views):
        report(path, point, view)
    return 0


if __name__ == "__main__":
    sys.exit(main())
