#!/usr/bin/env python3
"""Find the nets of a netlist that carry given functions of given registers.

For revision 2's change in metal alone: the core reset of ERROR, the write strobe of its
clear, the direct-read qualifier and the ERROR address decode of the read path, the stall
event and the stall counter's saturation. Each function is given over register states; a
net whose cone reaches only those registers is evaluated over every assignment of them and
kept when it equals the function or its complement. The result is a Tcl file of
`dict set found NAME {{NET POLARITY IN_CONE} ...}`, where POLARITY 1 means that the net
carries the function and 0 its complement, and IN_CONE that the net feeds the D input of the
anchor register named for the function.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

SUPPORT_LIMIT = 24


class CannotRun(Exception):
    pass


# liberty

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth and pin_position < len(body):
                    if body[pin_position] == "{":
                        pin_depth += 1
                    elif body[pin_position] == "}":
                        pin_depth -= 1
                    pin_position += 1
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    if not cells:
        raise CannotRun("no cell read from the libraries")
    return cells


# boolean expressions of liberty: ! and ' negate, * & and juxtaposition are and, ^ is
# exclusive or, + and | are or

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CannotRun(f"unbalanced function {text}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CannotRun(f"unparsed function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)
                if net.strip()}
        instances[name] = (cell, pins)
        library = cells.get(cell)
        for pin, net in pins.items():
            direction = library[1].get(pin, ("input", None))[0] if library else "input"
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        raise CannotRun(f"no instance read from {path}")
    return instances, drivers, loads


class Netlist:
    def __init__(self, instances, drivers, loads, cells):
        self.instances = instances
        self.drivers = drivers
        self.loads = loads
        self.cells = cells
        self.support_cache = {}

    def leaf(self, net):
        """The register state that a net carries, with its polarity, or None for logic."""
        driver = self.drivers.get(net)
        if driver is None:
            return ("port:" + net, 1)
        name, pin = driver
        cell, _ = self.instances[name]
        library = self.cells.get(cell)
        if library is None or library[0]:
            return (name, 0 if pin == "QN" else 1)
        return None

    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        stack = [net]
        order = []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.support_cache:
                continue
            seen.add(current)
            order.append(current)
            if self.leaf(current) is None:
                name, _ = self.drivers[current]
                for pin, source in self.instances[name][1].items():
                    direction = self.cells[self.instances[name][0]][1].get(pin, ("input", None))[0]
                    if direction != "output" and source not in self.support_cache:
                        stack.append(source)
        for current in reversed(order):
            self.compute_support(current)
        return self.support_cache[net]

    def compute_support(self, net):
        if net in self.support_cache:
            return
        leaf = self.leaf(net)
        if leaf is not None:
            self.support_cache[net] = frozenset([leaf[0]])
            return
        name, _ = self.drivers[net]
        cell, pins = self.instances[name]
        result = set()
        for pin, source in pins.items():
            if self.cells[cell][1].get(pin, ("input", None))[0] == "output":
                continue
            if source not in self.support_cache:
                # a loop through logic, or an input met on another branch first
                self.support(source)
            inner = self.support_cache[source]
            if inner is None:
                self.support_cache[net] = None
                return
            result |= inner
            if len(result) > SUPPORT_LIMIT:
                self.support_cache[net] = None
                return
        self.support_cache[net] = frozenset(result)

    def cone(self, net, depth_limit=40):
        """Nets of the logic cone that feeds a net, the net included."""
        found = set()
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in found or depth > depth_limit:
                continue
            found.add(current)
            if self.leaf(current) is None:
                name, _ = self.drivers[current]
                cell, pins = self.instances[name]
                for pin, source in pins.items():
                    if self.cells[cell][1].get(pin, ("input", None))[0] != "output":
                        stack.append((source, depth + 1))
        return found

    def function(self, net, variables, patterns, mask, cache):
        if net in cache:
            return cache[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] not in variables:
                raise CannotRun(f"net {net} reaches {leaf[0]} outside the variables")
            value = patterns[variables.index(leaf[0])]
            value = value if leaf[1] else mask ^ value
        else:
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            function = self.cells[cell][1][pin][1]
            if function is None:
                raise CannotRun(f"{cell} pin {pin} has no function")
            values = {}
            for input_pin, source in pins.items():
                if self.cells[cell][1].get(input_pin, ("input", None))[0] != "output":
                    values[input_pin] = self.function(source, variables, patterns, mask, cache)
            value = evaluate(parse_function(function), values, mask)
        cache[net] = value
        return value


def patterns_for(count):
    size = 1 << count
    byte_count = max(1, size // 8)
    patterns = []
    for index in range(count):
        if index < 3:
            byte = (0xAA, 0xCC, 0xF0)[index]
            data = bytes([byte]) * byte_count
        else:
            data = bytes(0xFF if (position >> (index - 3)) & 1 else 0 for position in range(byte_count))
        value = int.from_bytes(data, "little") & ((1 << size) - 1)
        patterns.append(value)
    return patterns, (1 << size) - 1


def register(netlist, pattern):
    found = [name for name in netlist.instances
             if re.fullmatch(pattern, name) and netlist.cells.get(netlist.instances[name][0], (False,))[0]]
    if len(found) != 1:
        raise CannotRun(f"{len(found)} registers match {pattern}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(*read_netlist(args.netlist, cells), cells)

        def reg(pattern):
            return register(netlist, pattern)

        escape = re.escape
        registers = {
            "held": reg(escape("u_cfg_regs/u_request_sync/held") + r"\$.*"),
            "ack": reg(escape("u_cfg_regs/ack") + r"\$.*"),
            "initialized": reg(escape("u_init/initialized") + r"\$.*"),
            "state0": reg(escape("u_cfg_regs/state[0]") + r"\$.*"),
            "state1": reg(escape("u_cfg_regs/state[1]") + r"\$.*"),
            "write": reg(escape("u_cfg_port/write_held") + r"\$.*"),
            "data6": reg(escape("u_cfg_port/data_held[6]") + r"\$.*"),
            "event": reg(escape("u_cfg_regs/stall_event") + r"\$.*"),
            "reset": reg(escape("u_core_reset_sync/stage_two") + r"\$.*"),
        }
        for bit in range(8):
            registers[f"address{bit}"] = reg(escape(f"u_cfg_port/address_held[{bit}]") + r"\$.*")
        for bit in range(5):
            registers[f"written{bit}"] = reg(escape(f"u_cfg_regs/written[{bit}]") + r"\$.*")
        counter = "u_cfg_regs/gen_counter[2]"
        for bit in range(8):
            registers[f"top{bit}"] = reg(escape(f"{counter}.gen_byte[3].value[{bit}]") + r"\$.*")
        for byte in range(3):
            registers[f"full{byte}"] = reg(escape(f"{counter}.gen_byte[{byte}].gen_full.all_ones") + r"\$.*")
        anchors = {
            "errors5": reg(escape("u_cfg_regs/errors[5]") + r"\$.*"),
            "read5": reg(escape("u_cfg_regs/read_data[5]") + r"\$.*"),
            "event": registers["event"],
        }

        access = ["held", "ack", "initialized", "state0", "state1", "write"] + \
                 [f"address{bit}" for bit in range(8)] + [f"written{bit}" for bit in range(5)]

        def address_is(values, address):
            result = values["mask"]
            for bit in range(8):
                value = values[f"address{bit}"]
                result &= value if (address >> bit) & 1 else values["mask"] ^ value
            return result

        def start(values):
            mask = values["mask"]
            return values["held"] & (mask ^ values["ack"]) & values["initialized"] & \
                (mask ^ values["state0"]) & (mask ^ values["state1"])

        def direct_read(values):
            mask = values["mask"]
            store_read = mask
            for bit, want in zip(range(2, 8), (0, 0, 1, 0, 0, 0)):
                value = values[f"address{bit}"]
                store_read &= value if want else mask ^ value
            return start(values) & (mask ^ values["write"]) & (mask ^ store_read)

        targets = {
            # name: variables, function, anchor whose D cone the net should feed
            "clear_strobe": (access, lambda v: start(v) & v["write"] & address_is(v, 0x02), "errors5"),
            "reset": (["reset"], lambda v: v["reset"], "errors5"),
            "read_qualifier": (access, direct_read, "read5"),
            "error_select": (access, lambda v: direct_read(v) & address_is(v, 0x02), "read5"),
            "error_address": ([f"address{bit}" for bit in range(8)], lambda v: address_is(v, 0x02), "read5"),
            "event": (["event"], lambda v: v["event"], None),
            "saturated": ([f"top{bit}" for bit in range(8)] + [f"full{byte}" for byte in range(3)],
                          lambda v: v["top0"] & v["top1"] & v["top2"] & v["top3"] & v["top4"] & v["top5"] &
                          v["top6"] & v["top7"] & v["full0"] & v["full1"] & v["full2"], None),
            "data6": (["data6"], lambda v: v["data6"], None),
        }

        cones = {}
        for anchor, name in anchors.items():
            data = netlist.instances[name][1].get("D")
            cones[anchor] = netlist.cone(data) if data else set()

        nets = set(netlist.drivers) | set(netlist.loads)
        lines = [f"# generated by scripts/eco_r2_find.py from {args.netlist}; do not edit"]
        for name, (variables, function, anchor) in targets.items():
            instance_names = [registers[variable] for variable in variables]
            allowed = set(instance_names)
            patterns, mask = patterns_for(len(variables))
            values = dict(zip(variables, patterns))
            values["mask"] = mask
            want = function(values)
            cache = {}
            found = []
            for net in sorted(nets):
                support = netlist.support(net)
                if not support or not support <= allowed:
                    continue
                value = netlist.function(net, instance_names, patterns, mask, cache)
                polarity = 1 if value == want else 0 if value == mask ^ want else None
                if polarity is None:
                    continue
                in_cone = int(anchor is not None and net in cones[anchor])
                found.append((net, polarity, in_cone))
            print(f"{name}: {len(found)} nets, {sum(item[2] for item in found)} in the cone of {anchor}")
            for net, polarity, in_cone in found[:12]:
                print(f"  {net} polarity {polarity} in_cone {in_cone}")
            items = " ".join("{" + " ".join(["{" + net + "}", str(polarity), str(in_cone)]) + "}"
                             for net, polarity, in_cone in found)
            lines.append(f"dict set found {name} [list {items}]")
        for key, name in list(registers.items()) + list(anchors.items()):
            lines.append(f"dict set found_register {key} {{{name}}}")
        Path(args.out).write_text("\n".join(lines) + "\n")
    except CannotRun as error:
        print(f"error: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
