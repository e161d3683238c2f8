#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

import liberty_ports
import vt_mix
from liberty_ports import CannotRun

CORNERS = ("SS", "FF")
CLOCKS = {"core_clk", "cfg_clk"}
GROUPS = [
    ("ingress", "ing_"),
    ("descriptor", "dsc_"),
    ("egress", "egr_"),
    ("core reset", "core_rst_n"),
    ("register port", "cfg_"),
    ("scan", "scan_"),
]
CHECKS = ["setup", "hold", "late", "early", "through_late", "through_early"]
CHECK_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
    "through_late": "reset to output, late",
    "through_early": "reset to output, early",
}

# An arc is optimistic where the model would let the DPU pass a path that the layout fails:
# a setup or hold figure, or a late delay, below the layout's, or an early delay above it.
LATER_IS_OPTIMISTIC = {"early", "through_early"}

# Optimism may reach the two timers' disagreement on the same arcs, on the same parasitics and
# constraints, measured in the same run (the writer's timer against OpenSTA, check by check and
# corner by corner), plus interpolation and rounding.
#
# Pessimism costs the DPU time on its side of a port path, or hold buffers, but never a missed
# path. The specification states every budget of a port path in steps of 10 ps for the core
# clock (360, 400, 430, 450, 500, 180 ps) and of 0.1 ns for the register clock (1.8 and 2.2 ns),
# and the DPU plans its side of each port in those steps; a model pessimistic by less than half
# a step leaves every plan of the DPU as it is, so that much is what the DPU can afford. The
# arc's clock chooses the margin; a reset-to-output arc takes the clock of its reset.
PESSIMISM_MARGIN = {"core_clk": 5.0, "cfg_clk": 50.0}
RESET_CLOCKS = {"core_rst_n": "core_clk", "cfg_rst_n": "cfg_clk"}

# the models print two decimals
ROUNDING = 0.005


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    raise CannotRun(f"port {name} belongs to no pin group")


def bits(name, low, high):
    if low is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


# views and layout

def read_netlist(path, design):
    text = read_text(path)
    modules = re.findall(r"^\s*module\s+(" + vt_mix.IDENTIFIER + r")", text, re.M)
    if modules != [design]:
        raise CannotRun(f"{path}: expected the one module {design}, found {modules}")
    ports = {}
    buses = {}
    instances = set()
    for statement in vt_mix.statements(text):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement or statement.startswith("module "):
            continue
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
        if match:
            direction, high, low, names = match.groups()
            for name in [part.strip() for part in names.split(",")]:
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                    raise CannotRun(f"{path}: unparsed port declaration: {statement[:120]!r}")
                if high is not None:
                    buses[name] = (int(high), int(low))
                for bit in bits(name, None if high is None else int(low), None if high is None else int(high)):
                    ports[bit] = direction
            continue
        if vt_mix.DECLARATION.match(statement):
            continue
        match = vt_mix.INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed statement: {statement[:120]!r}")
        instances.add(match[2].lstrip("\\"))
    if not ports:
        raise CannotRun(f"{path}: module {design} has no ports")
    return ports, buses, instances


def read_lef(path, design):
    ports = {}
    power = {}
    size = None
    origin = (0.0, 0.0)
    shapes = {}
    pin = None
    layer = None
    in_macro = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", design]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[:2] == ["END", design]:
            in_macro = False
        elif words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise CannotRun(f"{path}:{number}: unparsed SIZE: {line.strip()!r}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT" and pin["name"] not in shapes:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            shapes[pin["name"]] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            if pin["direction"] is None:
                raise CannotRun(f"{path}:{number}: pin {pin['name']} has no direction")
            target = power if pin["use"] in ("POWER", "GROUND") else ports
            if pin["name"] in target:
                raise CannotRun(f"{path}:{number}: pin {pin['name']} is defined twice")
            target[pin["name"]] = pin["direction"] if target is ports else pin["use"]
            pin = None
            layer = None
    if size is None:
        raise CannotRun(f"{path}: no macro {design} with a SIZE")
    if pin is not None:
        raise CannotRun(f"{path}: pin {pin['name']} has no END")
    return ports, power, size, origin, shapes


def read_def_die(path):
    units = None
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    with file:
        for line in file:
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) != 5:
                    raise CannotRun(f"{path}: DIEAREA is not a rectangle after UNITS: {line.strip()!r}")
                return [float(value) / units for value in words[1:5]]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise CannotRun(f"{path}: no DIEAREA")


def read_model_ports(path):
    library = liberty_ports.parse(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cell groups, expected one")
    types = {}
    for group in library.children("type"):
        attributes = group.attributes
        try:
            types[group.name()] = (int(attributes["bit_width"]), int(attributes["bit_from"]), int(attributes["bit_to"]))
        except (KeyError, ValueError):
            raise CannotRun(f"{path}:{group.line}: type {group.name()} lacks its width or range")
    buses = {}
    for group in cells[0].children("bus"):
        kind = group.attributes.get("bus_type")
        if kind not in types:
            raise CannotRun(f"{path}:{group.line}: bus {group.name()} has no type")
        width, first, last = types[kind]
        if width != abs(first - last) + 1:
            raise CannotRun(f"{path}: type {kind} is {width} bits wide from {first} to {last}")
        buses[group.name()] = (first, last)
    ports = {pin.name(): pin.attributes["direction"] for pin in liberty_ports.pins_of(cells[0], path)}
    power = {group.name(): group.attributes.get("pg_type") for group in cells[0].children("pg_pin")}
    return ports, buses, power, cells[0].name()


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in ("south", "east", "north", "west") or not words[1].isdigit():
            raise CannotRun(f"{path}:{number}: unparsed line: {line!r}")
        pins.setdefault(words[2], []).append((words[3], float(words[4]), float(words[5])))
    if not pins:
        raise CannotRun(f"{path}: no pins")
    return pins


def sdc_commands(path):
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def objects_of(line, kind):
    found = []
    for match in re.finditer(r"\[get_" + kind + r"\s+(\{[^}]*\}|\S+?)\]", line):
        names = match[1].strip("{}").split()
        found.extend(name.replace("\\/", "/").replace("\\[", "[").replace("\\]", "]") for name in names)
    return found


def check_sdc(path, ports, instances, errors):
    inputs = {name for name, direction in ports.items() if direction == "input"}
    outputs = {name for name, direction in ports.items() if direction == "output"}
    clock_ports = set()
    clocks = set()
    named = collections.defaultdict(set)
    for number, line in sdc_commands(path):
        command = line.split()[0]
        where = f"{path}:{number}"
        for name in objects_of(line, "ports"):
            if name not in ports:
                errors.append(f"{where}: {command} names {name}, which is no port of the netlist")
        for name in objects_of(line, "pins"):
            instance = name.rsplit("/", 1)[0]
            if instance not in instances:
                errors.append(f"{where}: {command} names the pin {name}, whose instance the netlist lacks")
        targets = objects_of(line, "ports")
        if command == "create_clock":
            match = re.search(r"-name\s+(\S+)", line)
            if not match or len(targets) != 1:
                errors.append(f"{where}: a clock without a name or a port")
                continue
            clocks.add(match[1])
            clock_ports.update(targets)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]", line)
            sides = [side for side in ("max", "min") if f"-{side} " in line + " "] or ["max", "min"]
            if not match or match[1] not in clocks:
                errors.append(f"{where}: {command} against a clock that the file does not create")
            expected = inputs if command == "set_input_delay" else outputs
            for name in targets:
                if name not in expected:
                    errors.append(f"{where}: {command} on {name}, which is an {ports.get(name, 'unknown')} port")
                for side in sides:
                    named[(command, side)].add(name)
        elif command in ("set_driving_cell", "set_input_transition"):
            for name in targets:
                if name not in inputs:
                    errors.append(f"{where}: {command} on {name}, which is no input")
                named[command].add(name)
        elif command == "set_load":
            for name in targets:
                if name not in outputs:
                    errors.append(f"{where}: set_load on {name}, which is no output")
                named[command].add(name)
        elif command == "set_case_analysis":
            for name in targets:
                if name not in inputs:
                    errors.append(f"{where}: case analysis on {name}, which is no input")
        elif targets:
            errors.append(f"{where}: {command} names ports, which the check does not expect")

    # each mode times every port, so that the top level budgets none of them by guess
    if clock_ports != CLOCKS:
        errors.append(f"{path}: clocks are created on {sorted(clock_ports)}, not on {sorted(CLOCKS)}")
    data_inputs = inputs - clock_ports
    for (label, wanted) in [(("set_input_delay", "max"), data_inputs), (("set_input_delay", "min"), data_inputs),
                            (("set_output_delay", "max"), outputs), (("set_output_delay", "min"), outputs),
                            ("set_driving_cell", inputs), ("set_load", outputs)]:
        missing = sorted(wanted - named[label])
        if missing:
            name = " ".join(label) if isinstance(label, tuple) else label
            errors.append(f"{path}: {name} misses {len(missing)} ports, first {missing[0]}")
        if label == ("set_input_delay", "max") and named[label] & clock_ports:
            errors.append(f"{path}: input delays on the clock ports {sorted(named[label] & clock_ports)}")


def check_pins(args, design):
    errors = []
    notes = []
    netlist, netlist_buses, instances = read_netlist(args.netlist, design)
    lef, lef_power, size, origin, shapes = read_lef(args.lef, design)
    models = {}
    for corner, path in (("SS", args.slow), ("FF", args.fast)):
        ports, buses, power, cell = read_model_ports(path)
        if cell != design:
            errors.append(f"{path}: the cell is {cell}, not {design}")
        models[path] = (ports, buses, power)
    order = read_pin_order(args.pins)

    # names and directions against the netlist
    sources = [(args.lef, "pin of the abstract", lef)] + [
        (path, "pin of the model", ports) for path, (ports, _, _) in models.items()]
    for path, label, ports in sources:
        for name in sorted(set(netlist) - set(ports)):
            errors.append(f"{path}: port {name} of the netlist is no {label}")
        for name in sorted(set(ports) - set(netlist)):
            errors.append(f"{path}: {label} {name} is no port of the netlist")
        for name in sorted(set(ports) & set(netlist)):
            if ports[name] != netlist[name]:
                errors.append(f"{path}: {name} is an {ports[name]}, the netlist has an {netlist[name]}")
    for name in sorted(set(netlist) - set(order)):
        errors.append(f"{args.pins}: port {name} of the netlist has no pin")
    for name in sorted(set(order) - set(netlist)):
        errors.append(f"{args.pins}: pin {name} is no port of the netlist")
    for name, entries in sorted(order.items()):
        if len(entries) != 1:
            errors.append(f"{args.pins}: port {name} has {len(entries)} pins")

    # buses: the netlist's ranges against the models' types, and no stray bits elsewhere
    for path, (_, buses, _) in models.items():
        for name in sorted(set(netlist_buses) | set(buses)):
            if netlist_buses.get(name) != buses.get(name):
                errors.append(f"{path}: bus {name} runs {buses.get(name)}, the netlist's {netlist_buses.get(name)}")
    netlist_widths = {name: abs(high - low) + 1 for name, (high, low) in netlist_buses.items()}
    for path, names in [(args.lef, lef), (args.pins, order)]:
        widths = collections.Counter(bus_of(name)[0] for name in names if bus_of(name)[1] is not None)
        for name in sorted(set(widths) | set(netlist_widths)):
            if widths.get(name) != netlist_widths.get(name):
                errors.append(f"{path}: bus {name} has {widths.get(name, 0)} bits, the netlist {netlist_widths.get(name, 0)}")

    # supplies
    lef_supplies = {name: use for name, use in lef_power.items()}
    for path, (_, _, power) in models.items():
        wanted = {name: {"primary_power": "POWER", "primary_ground": "GROUND"}.get(kind) for name, kind in power.items()}
        if wanted != lef_supplies:
            errors.append(f"{path}: supply pins {wanted} differ from the abstract's {lef_supplies}")
    if sorted(lef_supplies.values()) != ["GROUND", "POWER"]:
        errors.append(f"{args.lef}: supply pins {lef_supplies}, expected one power and one ground pin")

    # outline and pin shapes
    die = read_def_die(args.die)
    outline = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > 0.0005 for a, b in zip(size, outline)) or die[:2] != [0.0, 0.0] or origin != (0.0, 0.0):
        errors.append(f"{args.lef}: SIZE {size[0]:g} BY {size[1]:g} at origin {origin} differs from the die "
                      f"{die} of {args.die}")
    else:
        notes.append(f"outline {size[0]:g} x {size[1]:g} um, equal to the die of {args.die}")
    for name, entries in sorted(order.items()):
        if name in shapes and len(entries) == 1:
            layer, x, y = entries[0]
            lef_layer, lef_x, lef_y = shapes[name]
            if layer != lef_layer or abs(x - lef_x) > 0.0015 or abs(y - lef_y) > 0.0015:
                errors.append(f"{args.pins}: {name} is on {layer} at ({x}, {y}), the abstract's pin on "
                              f"{lef_layer} at ({lef_x:.3f}, {lef_y:.3f})")

    # constraints of both modes
    for path in (args.func_sdc, args.shift_sdc):
        check_sdc(path, netlist, instances, errors)

    inputs = sum(1 for direction in netlist.values() if direction == "input")
    outputs = sum(1 for direction in netlist.values() if direction == "output")
    notes.append(f"{len(netlist)} ports ({inputs} inputs, {outputs} outputs, {len(netlist_buses)} buses) in the "
                 f"netlist, the abstract, both models and the pin order; both constraint files name them")
    return errors, notes


# timing

def axis_bound(axis, values, point):
    # linear interpolation misses by at most |f''| (p - a)(b - p) / 2 inside [a, b]; f'' is taken
    # from the second divided differences at the interval's ends
    if point in axis or len(axis) < 3:
        return 0.0
    if not axis[0] < point < axis[-1]:
        raise CannotRun(f"operating point {point} lies outside a table's index {axis}")
    upper = bisect.bisect_left(axis, point)
    lower = upper - 1
    curvature = 0.0
    for node in (lower, upper):
        if 0 < node < len(axis) - 1:
            left = (values[node] - values[node - 1]) / (axis[node] - axis[node - 1])
            right = (values[node + 1] - values[node]) / (axis[node + 1] - axis[node])
            curvature = max(curvature, abs(2 * (right - left) / (axis[node + 1] - axis[node - 1])))
    return curvature * (point - axis[lower]) * (axis[upper] - point) / 2


def table_bound(table, point):
    coordinates = [point[variable] for variable in table.variables]
    if len(coordinates) == 1:
        return axis_bound(table.indices[0], table.rows[0], coordinates[0])
    first, second = table.indices
    along_second = max(axis_bound(second, row, coordinates[1]) for row in table.rows)
    columns = [[row[column] for row in table.rows] for column in range(len(second))]
    along_first = max(axis_bound(first, column, coordinates[0]) for column in columns)
    return along_first + along_second


def read_model_arcs(path):
    library = liberty_ports.parse(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CannotRun(f"{path}: times in ps and loads in fF are expected")
    templates = liberty_ports.templates_of(library, path)
    arcs = {}
    unread = []
    for pin in liberty_ports.pins_of(library.children("cell")[0], path):
        name = pin.name()
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type")
            related = arc.attributes.get("related_pin")
            if name in CLOCKS:
                unread.append(f"{name} {kind}")
                continue
            if related is None:
                raise CannotRun(f"{path}:{arc.line}: a timing group of {name} has no related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in ("rising_edge", "combinational"):
                early = "sdf_cond" in arc.attributes
                check = ("early" if early else "late") if kind == "rising_edge" else \
                    ("through_early" if early else "through_late")
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise CannotRun(f"{path}:{arc.line}: timing type {kind!r} of pin {name} is not read here")
            for edge, table_kind in tables.items():
                groups = [group for group in arc.groups if group.kind == table_kind]
                if len(groups) > 1:
                    raise CannotRun(f"{path}:{arc.line}: {name} has two {table_kind} tables in one arc")
                if groups:
                    key = (check, name, edge, related)
                    if key in arcs:
                        raise CannotRun(f"{path}:{arc.line}: {name} has two {check} arcs for {edge} from {related}")
                    arcs[key] = liberty_ports.Table(groups[0], templates, path)
    return arcs, unread


def read_derates(path):
    factors = {}
    for number, line in sdc_commands(path):
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)", line)
        if match:
            factors[match[1]] = float(match[2])
    if set(factors) != {"early", "late"}:
        raise CannotRun(f"{path}: no global early and late derates")
    return factors


def read_measurement(path, expected):
    header = {}
    points = collections.OrderedDict()
    current = None
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if finished:
            raise CannotRun(f"{where}: a line after the end: {line!r}")
        if words[0] in ("corner", "netlist", "parasitics", "constraints", "derates", "uncertainty", "settings") \
                and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "unannotated" and len(words) == 2 and words[1].isdigit():
            header[words[0]] = int(words[1])
        elif words[0] == "point" and len(words) == 3 and current is None:
            current = (float(words[1]), float(words[2]))
            points[current] = {"values": {}, "where": {}, "untimed": set(), "unexpected": []}
        elif words[:2] == ["end", "point"] and current is not None and \
                (float(words[2]), float(words[3])) == current:
            current = None
        elif words == ["end"] and current is None:
            finished = True
        elif current is None:
            raise CannotRun(f"{where}: unparsed line: {line!r}")
        elif words[0] in CHECKS and len(words) == 6 and words[2] in ("rise", "fall"):
            key = (words[0], words[1], words[2], words[3])
            if key in points[current]["values"]:
                raise CannotRun(f"{where}: {' '.join(key)} measured twice")
            try:
                points[current]["values"][key] = float(words[4])
            except ValueError:
                raise CannotRun(f"{where}: unparsed value: {line!r}")
            points[current]["where"][key] = words[5]
        elif words[0] == "untimed" and len(words) == 3 and words[1] in ("input", "output"):
            points[current]["untimed"].add(words[2])
        elif words[0] == "unexpected":
            points[current]["unexpected"].append(" ".join(words[1:]))
        else:
            raise CannotRun(f"{where}: unparsed line: {line!r}")
    if not finished or current is not None:
        raise CannotRun(f"{path}: the measurement ends early (no end line)")
    for key, value in expected.items():
        if str(header.get(key)) != str(value):
            raise CannotRun(f"{path}: {key} is {header.get(key)}, expected {value}")
    return header, points


def margin_of(key):
    check, name, edge, related = key
    clock = RESET_CLOCKS.get(related) if check.startswith("through") else related
    if clock not in PESSIMISM_MARGIN:
        raise CannotRun(f"{name} {check} {edge} {related}: no pessimism margin for clock {clock}")
    return PESSIMISM_MARGIN[clock]


def compare(args, errors):
    derates = read_derates(args.func_sdc)
    factors = {"setup": 1.0, "hold": 1.0, "late": derates["late"], "early": derates["early"],
               "through_late": derates["late"], "through_early": derates["early"]}
    wanted_points = [(float(args.points[index]), float(args.points[index + 1]))
                     for index in range(0, len(args.points), 2)]
    results = []
    beyond = []
    untimed = {}
    agreements = {}
    for corner, model in (("SS", args.slow), ("FF", args.fast)):
        arcs, unread = read_model_arcs(model)
        expected = {"corner": corner, "netlist": args.netlist, "constraints": args.func_sdc,
                    "derates": "sdc", "uncertainty": "none"}
        _, signoff = read_measurement(args.timing[corner],
                                      dict(expected, parasitics=args.spef[corner], settings="none"))
        _, writer = read_measurement(args.writer_timing[corner],
                                     dict(expected, parasitics=args.writer_spef, settings=args.writer_settings))
        for measurement, path in ((signoff, args.timing[corner]), (writer, args.writer_timing[corner])):
            if list(measurement) != wanted_points:
                raise CannotRun(f"{path}: points {list(measurement)}, expected {wanted_points}")

        # the timers' agreement: the largest gap between the writer's timer and OpenSTA on the
        # port arcs of each check, over all points
        agreement = {check: {"gap": 0.0, "key": None, "point": None, "count": 0} for check in CHECKS}
        for point in wanted_points:
            measured = signoff[point]
            other = writer[point]
            label = f"{corner} {point[0]:g} ps {point[1]:g} fF"
            if set(measured["values"]) != set(other["values"]) or measured["untimed"] != other["untimed"]:
                errors.append(f"{label}: the two timers time different arcs")
            for key in sorted(set(measured["values"]) & set(other["values"])):
                entry = agreement[key[0]]
                gap = other["values"][key] - measured["values"][key]
                entry["count"] += 1
                if entry["key"] is None or abs(gap) > abs(entry["gap"]):
                    entry.update(gap=gap, key=key, point=point)
        agreements[corner] = agreement

        model_pins = {key[1] for key in arcs}
        for point in wanted_points:
            measured = signoff[point]
            label = f"{corner} {point[0]:g} ps {point[1]:g} fF"
            for text in measured["unexpected"] + writer[point]["unexpected"]:
                errors.append(f"{label}: a path end of no model arc: {text}")
            for name in sorted(measured["untimed"] & model_pins):
                errors.append(f"{label}: {name} has arcs in {model} but no path in the layout")
            untimed[corner] = sorted(measured["untimed"] - model_pins)
            operating = {"related_pin_transition": point[0], "constrained_pin_transition": point[0],
                         "input_net_transition": point[0], "total_output_net_capacitance": point[1]}
            for key in sorted(set(measured["values"]) - set(arcs)):
                errors.append(f"{label}: {' '.join(key)} has a path in the layout but no arc in {model}")
            for key, table in sorted(arcs.items()):
                if key not in measured["values"]:
                    errors.append(f"{label}: {' '.join(key)} of {model} has no measured path")
                    continue
                check = key[0]
                factor = factors[check]
                value = table.at(operating) * factor
                layout = measured["values"][key]
                difference = value - layout
                optimism = difference if check in LATER_IS_OPTIMISTIC else -difference
                interpolation = table_bound(table, operating) * factor
                allowances = {"optimistic": abs(agreement[check]["gap"]) + interpolation + ROUNDING,
                              "pessimistic": margin_of(key) + interpolation + ROUNDING}
                direction = "optimistic" if optimism > 0 else "pessimistic"
                allowance = allowances[direction]
                entry = {"corner": corner, "point": point, "key": key, "model": value, "layout": layout,
                         "difference": difference, "optimism": optimism, "direction": direction,
                         "allowance": allowance, "allowances": allowances, "interpolation": interpolation,
                         "writer": writer[point]["values"].get(key), "where": measured["where"][key]}
                results.append(entry)
                if abs(optimism) > allowance:
                    beyond.append(entry)
    return results, beyond, untimed, unread, derates, agreements


def row_of(entry):
    check, name, edge, related = entry["key"]
    if check in ("setup", "hold"):
        return (group_of(name), "inputs", check)
    if check in ("late", "early"):
        return (group_of(name), "outputs", check)
    return (group_of(related), "outputs", check)


def group_rows(results, point, corner):
    rows = collections.OrderedDict()
    for group, _ in GROUPS:
        for side in ("inputs", "outputs"):
            for check in CHECKS:
                rows[(group, side, check)] = None
    for entry in results:
        if entry["point"] != point or entry["corner"] != corner:
            continue
        row = row_of(entry)
        worst = rows[row] or {"count": 0, "beyond": 0, "optimistic": None, "pessimistic": None}
        worst["count"] += 1
        worst["beyond"] += abs(entry["optimism"]) > entry["allowance"]
        side = entry["direction"]
        if worst[side] is None or abs(entry["optimism"]) > abs(worst[side]["optimism"]):
            worst[side] = entry
        rows[row] = worst
    return [(row, worst) for row, worst in rows.items() if worst]


def describe(entry):
    check, name, edge, related = entry["key"]
    return f"{name} {edge} {'from ' + related if check.startswith('through') else related}"


def main():
    parser = argparse.ArgumentParser(description="The hand-off timing models against the layout, "
                                     "and the abstract's pins against each other")
    parser.add_argument("--design", default="lrc_updater")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, help="DEF of the final layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--timing", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="OpenSTA's measurement of the layout on sign-off's parasitics")
    parser.add_argument("--writer-timing", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="the same measurement in the view writer's timer, on the writer's parasitics")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--writer-spef", required=True)
    parser.add_argument("--writer-settings", required=True, help="the writer's timer settings file")
    parser.add_argument("--points", nargs="+", required=True, help="transition (ps) and load (fF) pairs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--arcs", help="file for every compared arc, one a line")
    args = parser.parse_args()
    for name in ("timing", "writer_timing", "spef"):
        setattr(args, name, dict(getattr(args, name)))

    lines = ["# generated by scripts/views_check.py (make views-check)"]
    lines.append(f"# models {args.slow} and {args.fast}, abstract {args.lef}, netlist {args.netlist}")
    lines.append("# layout timing (OpenSTA) " + ", ".join(f"{corner} {args.timing.get(corner)}" for corner in CORNERS)
                 + "; the writer's timer " + ", ".join(f"{corner} {args.writer_timing.get(corner)}"
                                                       for corner in CORNERS))
    errors = []
    status = 0
    results = []
    try:
        if set(args.timing) != set(CORNERS) or set(args.writer_timing) != set(CORNERS) or set(args.spef) != set(CORNERS):
            raise CannotRun("--timing, --writer-timing and --spef must each name SS and FF")
        if len(args.points) % 2:
            raise CannotRun("--points takes pairs of transition and load")

        pin_errors, notes = check_pins(args, args.design)
        lines += ["", "Pins"] + notes + [f"error: {error}" for error in pin_errors]
        errors += pin_errors
        shown = len(errors)

        results, beyond, untimed, unread, derates, agreements = compare(args, errors)
        lines += ["", "Timers' agreement on the port arcs, the writer's timer minus OpenSTA in ps, largest gap"]
        for corner in CORNERS:
            for check in CHECKS:
                entry = agreements[corner][check]
                if entry["key"] is None:
                    lines.append(f"agreement {corner} {check}: no arcs")
                    continue
                point = entry["point"]
                lines.append(f"agreement {corner} {check}: {entry['gap']:+.2f} over {entry['count']} arcs, at "
                             f"{describe(dict(key=entry['key']))} @{point[0]:g}/{point[1]:g}")
        lines += ["", "Timing, model against layout in ps, by direction",
                  f"# delay arcs of the models scaled by the constraints' derates (late {derates['late']:g}, "
                  f"early {derates['early']:g}); optimistic: a setup, hold or late figure below the layout's, "
                  f"an early one above it",
                  "# allowance: optimistic, the timers' agreement of the corner and check + interpolation + "
                  f"rounding; pessimistic, the DPU's margin (core_clk {PESSIMISM_MARGIN['core_clk']:g}, cfg_clk "
                  f"{PESSIMISM_MARGIN['cfg_clk']:g}) + interpolation + rounding; allow: the largest allowance "
                  "in the row"]
        points = [(float(args.points[index]), float(args.points[index + 1]))
                  for index in range(0, len(args.points), 2)]
        for point in points:
            for corner in CORNERS:
                lines += ["", f"{corner} at {point[0]:g} ps and {point[1]:g} fF"]
                lines.append(f"{'group':14} {'side':7} {'check':24} {'arcs':>5} {'optimistic':>10} {'allow':>6} "
                             f"{'pessimistic':>11} {'allow':>6} {'beyond':>6}  worst optimistic; worst pessimistic")
                for (group, side, check), worst in group_rows(results, point, corner):
                    figures = []
                    places = []
                    for direction in ("optimistic", "pessimistic"):
                        entry = worst[direction]
                        if entry is None:
                            figures.append(f"{'-':>{10 if direction == 'optimistic' else 11}} {'-':>6}")
                            places.append("-")
                            continue
                        allow = max(item["allowance"] for item in results
                                    if item["point"] == point and item["corner"] == corner
                                    and item["direction"] == direction and item["key"][0] == check
                                    and row_of(item) == (group, side, check))
                        figures.append(f"{abs(entry['optimism']):{10 if direction == 'optimistic' else 11}.2f} "
                                       f"{allow:6.2f}")
                        places.append(describe(entry))
                    lines.append(f"{group:14} {side:7} {CHECK_NAMES[check]:24} {worst['count']:5d} {figures[0]} "
                                 f"{figures[1]} {worst['beyond']:6d}  {places[0]}; {places[1]}")
        for corner in CORNERS:
            if untimed.get(corner):
                lines.append(f"untimed in model and layout ({corner}): {' '.join(untimed[corner])}")
        lines.append(f"not compared: {', '.join(sorted(set(unread)))}")

        lines += ["", f"Beyond the allowance: {len(beyond)} arcs"]
        for entry in sorted(beyond, key=lambda item: -abs(item["optimism"]) + item["allowance"]):
            check, name, edge, related = entry["key"]
            writer = "-" if entry["writer"] is None else f"{entry['writer']:.2f}"
            lines.append(f"beyond: {entry['corner']} {entry['point'][0]:g} ps {entry['point'][1]:g} fF: "
                         f"{name} {check} {edge} {related}: {entry['direction']} by {abs(entry['optimism']):.2f}, "
                         f"model {entry['model']:.2f}, layout {entry['layout']:.2f}, writer's timer {writer}, "
                         f"allowance {entry['allowance']:.2f} (interpolation {entry['interpolation']:.2f}), "
                         f"path at {entry['where']}")
        if beyond:
            errors.append(f"{len(beyond)} arcs beyond the allowance")
        lines += ["", "Errors"] + [f"error: {error}" for error in errors[shown:]]
    except (CannotRun, ValueError) as error:
        errors.append(str(error))
        lines += ["", "Errors", f"error: {error}"]

    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    if args.arcs:
        with open(args.arcs, "w") as file:
            file.write("# generated by scripts/views_check.py: corner transition load check pin edge related "
                       "model layout writer difference direction allowance optimistic_allowance pessimistic_allowance\n")
            for entry in results:
                writer = "-" if entry["writer"] is None else f"{entry['writer']:.4f}"
                file.write(f"{entry['corner']} {entry['point'][0]:g} {entry['point'][1]:g} {' '.join(entry['key'])} "
                           f"{entry['model']:.4f} {entry['layout']:.4f} {writer} {entry['difference']:+.4f} "
                           f"{entry['direction']} {entry['allowance']:.4f} "
                           f"{entry['allowances']['optimistic']:.4f} {entry['allowances']['pessimistic']:.4f}\n")
    for line in lines:
        if not line.startswith("#"):
            print(line)
    if errors:
        status = 1
        print(f"views check: FAIL, {len(errors)} errors; report {args.report}")
    else:
        print(f"views check: PASS; report {args.report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
