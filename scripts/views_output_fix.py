#!/usr/bin/env python3
"""Late output tables of a timing model moved to the output stage that sign-off's timer gives."""
import argparse
import sys

import liberty_ports
from liberty_ports import CannotRun

LOAD = "total_output_net_capacitance"
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}

# The first load index of each output table is the pin's own capacitance, with no load
# outside; it takes the difference measured at no load.
OWN_CAPACITANCE = 1.0


def read_stages(path):
    header = {}
    stages = {}
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if finished:
            raise CannotRun(f"{path}:{number}: a line after the end")
        if words[0] in ("corner", "parasitics", "settings", "transition") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "stage" and len(words) == 7 and words[2] in ("rise", "fall"):
            try:
                stages[(words[1], words[2], float(words[3]))] = float(words[4]) + float(words[5])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed figure: {line!r}")
        elif words[0] == "undriven" and len(words) == 3:
            continue
        elif words == ["end"]:
            finished = True
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line!r}")
    if not finished:
        raise CannotRun(f"{path}: the measurement ends early (no end line)")
    return header, stages


def text_of(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def late_tables(library, path):
    templates = liberty_ports.templates_of(library, path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cell groups, expected one")
    for pin in liberty_ports.pins_of(cells[0], path):
        if pin.attributes["direction"] != "output":
            continue
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type") not in ("rising_edge", "combinational"):
                continue
            if "sdf_cond" in arc.attributes:
                continue
            for group in arc.groups:
                if group.kind in TABLES:
                    table = liberty_ports.Table(group, templates, path)
                    if LOAD not in table.variables:
                        raise CannotRun(f"{path}:{group.line}: {group.kind} of {pin.name()} has no load axis")
                    yield pin.name(), TABLES[group.kind], group, table


def loads_of(path):
    library = liberty_ports.parse(path)
    loads = set()
    for _, _, _, table in late_tables(library, path):
        for load in table.indices[table.variables.index(LOAD)]:
            loads.add(0.0 if load < OWN_CAPACITANCE else load)
    return sorted(loads)


def measured_load(load):
    return 0.0 if load < OWN_CAPACITANCE else load


def values_span(lines, start, path):
    for first in range(start, min(start + 4, len(lines))):
        if lines[first].lstrip().startswith("values("):
            break
    else:
        raise CannotRun(f"{path}:{start + 1}: no values line after the table's opening")
    for last in range(first, len(lines)):
        if lines[last].rstrip().endswith(");"):
            return first, last
    raise CannotRun(f"{path}:{first + 1}: the values never close")


def correct(path, writer, signoff, report):
    library = liberty_ports.parse(path)
    with open(path) as file:
        text = file.read()
    lines = text.split("\n")
    edits = []
    tables = 0
    by_load = {}
    for name, edge, group, table in late_tables(library, path):
        tables += 1
        axis = table.variables.index(LOAD)
        shifts = []
        for load in table.indices[axis]:
            key = (name, edge, measured_load(load))
            if key not in writer or key not in signoff:
                raise CannotRun(f"{path}:{group.line}: the {edge} stage of {name} at {load:g} fF was not measured")
            shift = signoff[key] - writer[key]
            shifts.append(shift)
            entry = by_load.setdefault(measured_load(load), [0, None])
            entry[0] += 1
            if entry[1] is None or abs(shift) > abs(entry[1][0]):
                entry[1] = (shift, name, edge)
        if all(abs(shift) < 0.005 for shift in shifts):
            continue
        if len(table.variables) == 2 and axis == 0:
            raise CannotRun(f"{path}:{group.line}: a load axis ahead of the transition axis is not read here")
        rows = [[value + shift for value, shift in zip(row, shifts)] for row in table.rows]
        first, last = values_span(lines, group.line - 1, path)
        replacement = []
        for number, row in enumerate(rows):
            body = '"' + ",".join(text_of(value) for value in row) + '"'
            lead = " values(" if number == 0 else " "
            tail = ");" if number == len(rows) - 1 else ",\\"
            replacement.append(lead + body + tail)
        edits.append((first, last, replacement))
    for first, last, replacement in sorted(edits, reverse=True):
        lines[first:last + 1] = replacement
    with open(path, "w") as file:
        file.write("\n".join(lines))

    report.append(f"{path}: {len(edits)} of {tables} late output tables moved")
    for load in sorted(by_load):
        count, (shift, name, edge) = by_load[load]
        report.append(f"  load {load:g} fF: largest {shift:+.3f} ps ({name} {edge}) over {count} table columns")
    return len(edits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="model, changed in place")
    parser.add_argument("--writer", help="output stages in the writer's timer")
    parser.add_argument("--signoff", help="output stages in sign-off's timer")
    parser.add_argument("--loads", action="store_true", help="print the loads to measure and stop")
    args = parser.parse_args()
    try:
        if args.loads:
            print(" ".join(f"{load:g}" for load in loads_of(args.lib)))
            return 0
        if not args.writer or not args.signoff:
            raise CannotRun("--writer and --signoff are both needed")
        writer_header, writer = read_stages(args.writer)
        signoff_header, signoff = read_stages(args.signoff)
        for key in ("corner", "parasitics", "transition"):
            if writer_header.get(key) != signoff_header.get(key):
                raise CannotRun(f"the two measurements differ in {key}: "
                                f"{writer_header.get(key)} and {signoff_header.get(key)}")
        if set(writer) != set(signoff):
            raise CannotRun("the two timers measured different output stages")
        report = []
        correct(args.lib, writer, signoff, report)
    except CannotRun as error:
        print(f"error: views output stages: {error}", file=sys.stderr)
        return 1
    for line in report:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
