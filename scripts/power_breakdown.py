#!/usr/bin/env python3
"""Tables of a power breakdown written by scripts/power_breakdown.tcl."""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
from pathlib import Path

MEMORY_PORTS = [
    ("fakeregfile_128x64", "rclk", "accumulator read clock"),
    ("fakeregfile_128x64", "wclk", "accumulator write clock"),
    ("fakeram7_64x28", "clk", "dirty state clock"),
    ("fakeram_256x128", "clk", "profile store clock"),
]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader, None)
    if header != columns:
        fail(f"{path}: header {header} is not {columns}")
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(columns):
            fail(f"{path}:{number}: unparsed line {fields}")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


# liberty groups, enough for the clock pins' internal power
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "children": []}
    stack = [root]
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;?', text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attrs"][match.group(5)] = match.group(6)
    return root


def table_values(group):
    values = group["attrs"].get("values", "")
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", values)]


def clock_pin_energy(libraries, cells, pin_name):
    """Least and greatest energy per transition (J) at one clock pin, over its when states and slews."""
    found = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        wanted = [cell for cell in cells if f"({cell})" in text.replace(" ", "")]
        if not wanted:
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in ("ff", "pf"):
            fail(f"{library}: no capacitive_load_unit in fF or pF")
        joule = float(unit.group(1)) * (1e-15 if unit.group(2).lower() == "ff" else 1e-12)
        for lib in liberty_groups(text)["children"]:
            for cell in lib["children"]:
                if cell["type"] != "cell" or cell["name"] not in wanted:
                    continue
                by_when = collections.defaultdict(lambda: None)
                for pin in cell["children"]:
                    if pin["type"] != "pin" or pin["name"] != pin_name:
                        continue
                    for power in pin["children"]:
                        if power["type"] != "internal_power":
                            continue
                        tables = {table["type"]: table_values(table) for table in power["children"]}
                        rise, fall = tables.get("rise_power"), tables.get("fall_power")
                        if not rise or not fall:
                            fail(f"{library}: {cell['name']}/{pin_name} has an internal power group without both tables")
                        width = max(len(rise), len(fall))
                        rise = rise * width if len(rise) == 1 else rise
                        fall = fall * width if len(fall) == 1 else fall
                        energy = [(r + f) / 2 for r, f in zip(rise, fall)]
                        when = power["attrs"].get("when", "")
                        previous = by_when[when]
                        by_when[when] = energy if previous is None else [a + b for a, b in zip(previous, energy)]
                if by_when:
                    values = [value for energy in by_when.values() for value in energy]
                    found[cell["name"]] = (min(values) * joule, max(values) * joule)
    for cell in cells:
        if cell not in found:
            fail(f"no internal power of {cell}/{pin_name} in the libraries")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True, help="folder of scripts/power_breakdown.tcl's tables")
    parser.add_argument("--label", required=True, help="run name for the tables' captions")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    args = parser.parse_args()
    run, out = Path(args.run), Path(args.out)

    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{run}/report.json has no {key}")
    signoff_mw = figures["power_mw"]
    workload_s = figures["workload_ns"] * 1e-9
    cycles = figures["workload_ns"] / args.period_ns

    columns = ["instance", "cell", "unit", "kind", "internal_w", "switching_w", "leakage_w",
               "clock_pin_w", "write_clock_pin_w", "output_internal_w", "clock", "level", "gate"]
    instances = read_tsv(out / "instances.tsv", columns)
    pins = read_tsv(out / "memory_pins.tsv", ["instance", "cell", "pin", "density_per_s", "duty", "internal_w", "gate"])
    tcl_groups = {row["group"]: number(row["power_mw"], "groups.tsv")
                  for row in read_tsv(out / "groups.tsv", ["group", "power_mw"])}
    for row in instances:
        for key in ("internal_w", "switching_w", "leakage_w", "clock_pin_w", "write_clock_pin_w", "output_internal_w"):
            row[key] = number(row[key], f"{row['instance']} {key}")

    # core clock against the grade's period
    activity_text = (run / "activity" / "activity.tcl").read_text()
    match = re.search(r'^set "::so::activity\(core_clk\)" \{(\S+) (\S+)\}$', activity_text, re.M)
    if not match:
        fail("no core_clk activity")
    clock_hz = float(match.group(1)) / 2
    if abs(clock_hz * args.period_ns * 1e-9 - 1) > 0.01:
        fail(f"core_clk toggles at {clock_hz / 1e6:.1f} MHz, not at the grade's period of {args.period_ns} ns")

    # groups
    mw = collections.OrderedDict()

    def add(name, value):
        mw[name] = mw.get(name, 0.0) + value * 1e3

    memory_count = collections.Counter()
    for row in instances:
        kind = row["kind"]
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        if kind == "memory":
            memory_count[row["cell"]] += 1
            add("memory other pins, internal", internal - row["clock_pin_w"] - row["write_clock_pin_w"])
            add("memory other pins, output switching", switching)
            add("leakage, memories", leakage)
        elif kind in ("clock_buffer", "clock_gate"):
            add("clock tree, buffer internal" if kind == "clock_buffer" else "clock tree, gate internal", internal)
            add("clock tree, wire and pin load", switching)
            add("leakage, cells", leakage)
        elif kind == "register":
            add("register clock pins", row["clock_pin_w"])
            add("register outputs, internal", row["output_internal_w"])
            add("register data and scan inputs, internal", internal - row["clock_pin_w"] - row["output_internal_w"])
            add("register output switching", switching)
            add("leakage, cells", leakage)
        else:
            add("combinational, internal", internal)
            add("combinational, switching", switching)
            add("leakage, cells", leakage)
    port_mw = collections.OrderedDict()
    for cell, pin, title in MEMORY_PORTS:
        port_mw[(cell, pin)] = sum(number(row["internal_w"], "memory_pins.tsv") for row in pins
                                   if row["cell"] == cell and row["pin"] == pin) * 1e3
    estimate_mw = tcl_groups.get("memory estimate")
    if estimate_mw is None:
        fail("groups.tsv has no memory estimate")
    total_mw = sum(mw.values()) + sum(port_mw.values()) + estimate_mw
    tcl_total = tcl_groups.get("total")
    if tcl_total is None or abs(total_mw - tcl_total) > 1e-6 * tcl_total:
        fail(f"the tables' total {total_mw:.6f} mW is not the script's {tcl_total}")
    error_pct = 100 * abs(total_mw - signoff_mw) / signoff_mw
    if error_pct > 0.5:
        fail(f"the groups' {total_mw:.4f} mW miss sign-off's {signoff_mw:.4f} mW by {error_pct:.3f}%")

    lines = [f".. generated by scripts/power_breakdown.py from {out} and {run}", ""]

    def table(caption, header, rows):
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines.extend([caption, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule])
        for row in rows:
            lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
        lines.extend([rule, ""])

    def share(value):
        return f"{100 * value / signoff_mw:.1f}"

    group_rows = []
    for (cell, pin), title in zip(port_mw, [port[2] for port in MEMORY_PORTS]):
        group_rows.append([f"memory clock, {title} ({cell} {pin})", f"{port_mw[(cell, pin)]:.3f}", share(port_mw[(cell, pin)])])
    order = ["memory other pins, internal", "memory other pins, output switching",
             "clock tree, buffer internal", "clock tree, gate internal", "clock tree, wire and pin load",
             "register clock pins", "register outputs, internal", "register data and scan inputs, internal",
             "register output switching",
             "combinational, internal", "combinational, switching", "leakage, cells", "leakage, memories"]
    for name in order:
        group_rows.append([name, f"{mw.get(name, 0.0):.3f}", share(mw.get(name, 0.0))])
    group_rows.append(["memory fixed estimate", f"{estimate_mw:.3f}", share(estimate_mw)])
    group_rows.append(["sum of groups", f"{total_mw:.3f}", share(total_mw)])
    group_rows.append(["sign-off power_mw", f"{signoff_mw:.3f}", "100.0"])
    table(f"Power by group, {args.label} (mW, SS)", ["group", "mW", "%"], group_rows)
    lines.append(f"The groups miss sign-off's power_mw by {error_pct:.4f}%.")
    lines.append("")

    # units
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in instances:
        entry = units[row["unit"]]
        if row["internal_w"] or row["switching_w"] or row["leakage_w"]:
            entry[0] += 1
        entry[1] += row["kind"] == "register"
        entry[2] += (row["internal_w"] + row["switching_w"]) * 1e3
        entry[3] += row["leakage_w"] * 1e3
    ranked = sorted(units.items(), key=lambda item: -(item[1][2] + item[1][3]))
    unit_rows = [[unit, cells, registers, f"{dynamic:.3f}", f"{leakage:.3f}", f"{dynamic + leakage:.3f}",
                  share(dynamic + leakage)] for unit, (cells, registers, dynamic, leakage) in ranked]
    unit_total = sum(entry[2] + entry[3] for entry in units.values())
    unit_rows.append(["memory fixed estimate", "", "", f"{estimate_mw:.3f}", "", f"{estimate_mw:.3f}", share(estimate_mw)])
    unit_rows.append(["sum", "", "", "", "", f"{unit_total + estimate_mw:.3f}", share(unit_total + estimate_mw)])
    if abs(unit_total + estimate_mw - total_mw) > 1e-6 * total_mw:
        fail("the unit table does not add up to the group table")
    table(f"Power by unit, {args.label} (mW, SS; cells with power, registers)",
          ["unit", "cells", "registers", "dynamic", "leakage", "total", "%"], unit_rows)

    # memory clock edges
    edge_rows = []
    for cell, pin, title in MEMORY_PORTS:
        selected = [row for row in pins if row["cell"] == cell and row["pin"] == pin]
        if not selected:
            fail(f"no {cell} {pin} pins in memory_pins.tsv")
        for row in sorted(selected, key=lambda row: row["instance"]):
            density = number(row["density_per_s"], "memory_pins.tsv")
            rising = density * workload_s / 2
            edge_rows.append([row["instance"].replace("u_accumulator/", "").replace("/u_macro", ""), pin,
                              f"{density * workload_s:.0f}", f"{rising:.0f}", f"{100 * rising / cycles:.1f}",
                              f"{number(row['internal_w'], 'memory_pins.tsv') * 1e3:.3f}", row["gate"].split("/")[-2]])
    table(f"Memory clock edges, {args.label} ({figures['workload_ns']:.0f} ns, {cycles:.0f} core cycles)",
          ["memory", "pin", "edges", "rising", "open %", "mW", "gate"], edge_rows)

    # registers behind clock gates
    gates = collections.Counter()
    ungated = collections.Counter()
    gated_memories = collections.Counter()
    for row in instances:
        if row["kind"] == "register":
            if row["gate"] == "-":
                ungated[row["clock"]] += 1
            else:
                gates[row["gate"]] += 1
    for row in pins:
        if row["gate"] != "-":
            gated_memories[row["gate"]] += 1
    gate_kinds = collections.defaultdict(lambda: [0, 0, 0])
    for gate in set(gates) | set(gated_memories):
        name = re.sub(r"\[[0-9]+\]", "[*]", gate)
        name = re.sub(r"gen_window\[\*\]\.gen_half\[\*\]\.gen_part\[\*\]\.", "", name)
        gate_kinds[name][0] += 1
        gate_kinds[name][1] += gates[gate]
        gate_kinds[name][2] += gated_memories[gate]
    gate_rows = [[name, count, flops, memories] for name, (count, flops, memories) in sorted(gate_kinds.items())]
    for clock, count in sorted(ungated.items()):
        gate_rows.append([f"ungated, {clock}", "", count, ""])
    registers = sum(1 for row in instances if row["kind"] == "register")
    if sum(gates.values()) + sum(ungated.values()) != registers:
        fail(f"{registers - sum(gates.values()) - sum(ungated.values())} registers are on no clock")
    table(f"Registers and memory clock pins behind clock gates, {args.label}",
          ["gate", "gates", "registers", "memory pins"], gate_rows)

    # clock tree by level
    levels = collections.defaultdict(lambda: [0, 0.0])
    for row in instances:
        if row["kind"] in ("clock_buffer", "clock_gate"):
            entry = levels[(row["clock"], int(row["level"]))]
            entry[0] += 1
            entry[1] += (row["internal_w"] + row["switching_w"]) * 1e3
    table(f"Clock tree by level, {args.label} (internal and wire, mW)", ["clock", "level", "cells", "mW"],
          [[clock, level, cells, f"{power:.3f}"] for (clock, level), (cells, power) in sorted(levels.items())])

    # register and memory clock pins against their Liberty energies
    libs_line = re.search(r"^set ::so::libs \[list (.*)\]$", (run / "power" / "power.tcl").read_text(), re.M)
    if not libs_line:
        fail("no library list in power.tcl")
    libraries = re.findall(r'"([^"]+)"', libs_line.group(1))
    densities = {}
    for match in re.finditer(r'^set "::so::activity\((.+?)\.CLK\)" \{(\S+) (\S+)\}$', activity_text, re.M):
        densities[match.group(1).replace("\\", "")] = float(match.group(2))
    register_cells = sorted({row["cell"] for row in instances if row["kind"] == "register"})
    ranges = clock_pin_energy(libraries, register_cells, "CLK")
    check_rows = []
    for cell in register_cells:
        least, greatest = ranges[cell]
        energies = []
        for row in instances:
            if row["kind"] != "register" or row["cell"] != cell:
                continue
            density = densities.get(row["instance"].replace("/", "."))
            if density is None:
                fail(f"no CLK activity of {row['instance']}")
            if density > 0:
                energies.append(row["clock_pin_w"] / density)
        outside = [energy for energy in energies if not least * 0.999 <= energy <= greatest * 1.001]
        check_rows.append([cell, len(energies), *(f"{value * 1e15:.3f}" for value in (min(energies), max(energies), least, greatest)),
                           len(outside)])
        if outside:
            fail(f"{len(outside)} {cell} clock pins draw {outside[0] * 1e15:.4f} fJ a transition, "
                 f"outside Liberty's {least * 1e15:.4f} to {greatest * 1e15:.4f}")
    for cell, pin, title in MEMORY_PORTS:
        least, greatest = clock_pin_energy(libraries, [cell], pin)[cell]
        energies = [number(row["internal_w"], "memory_pins.tsv") / number(row["density_per_s"], "memory_pins.tsv")
                    for row in pins if row["cell"] == cell and row["pin"] == pin
                    and number(row["density_per_s"], "memory_pins.tsv") > 0]
        outside = [energy for energy in energies if not least * 0.999 <= energy <= greatest * 1.001]
        check_rows.append([f"{cell} {pin}", len(energies), *(f"{value * 1e15:.3f}" for value in (min(energies), max(energies), least, greatest)),
                           len(outside)])
        if outside:
            fail(f"{cell} {pin} draws {outside[0] * 1e15:.4f} fJ a transition, "
                 f"outside Liberty's {least * 1e15:.4f} to {greatest * 1e15:.4f}")
    table(f"Clock pin energy per transition against Liberty, {args.label} (fJ)",
          ["cell", "pins", "least", "greatest", "Liberty least", "Liberty greatest", "outside"], check_rows)

    (out / "breakdown.rst").write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"groups {total_mw:.4f} mW, sign-off {signoff_mw:.4f} mW, {error_pct:.4f}% apart")


if __name__ == "__main__":
    main()
