#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(ROOT, "scripts", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)
CannotRun = scan_shift.CannotRun

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
COUNTERS = 3


def register_bits(counter):
    prefix = f"u_cfg_regs/gen_counter[{counter}]"
    bits = [f"{prefix}.gen_byte[{bit // 8}].value[{bit % 8}]" for bit in range(32)]
    bits += [f"{prefix}.gen_byte[{byte}].gen_full.all_ones" for byte in range(3)]
    return bits


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match[1] in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        name = match[2].lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(match[3])}
        instances[name] = (match[1], pins)
    return instances


def find_flop(instances, register):
    # synthesis appends the flip-flop kind after a dollar sign
    found = [name for name in instances if name == register or name.startswith(register + "$")]
    if len(found) != 1:
        raise CannotRun(f"{len(found)} instances named {register} in the netlist")
    return found[0]


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", default=["tb/models"])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    masters, _ = scan_shift.read_netlist(args.netlist)
    blocks = scan_shift.kit_blocks(args.kit)
    model_files = sorted(os.path.join(folder, name) for folder in args.models for name in os.listdir(folder)
                         if name.endswith(".v") or name.endswith(".sv"))
    provided = scan_shift.local_modules(model_files)
    scan_shift.write_cell_library(os.path.join(args.out, "cells.v"), masters, blocks, provided)
    with open(os.path.join(args.out, "models.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in model_files))

    instances = read_instances(args.netlist)
    clock_loads = {}
    for name, (master, pins) in instances.items():
        if "CLK" in pins:
            clock_loads.setdefault(pins["CLK"], set()).add(name)

    state_lines = []
    deposit_lines = []
    for counter in range(COUNTERS):
        flops = []
        for bit, register in enumerate(register_bits(counter)):
            name = find_flop(instances, register)
            master, pins = instances[name]
            output = scan_shift.output_pin(blocks, master)
            if output is None or "D" not in pins or "CLK" not in pins:
                raise CannotRun(f"{name} is a {master}, not a flip-flop with D, CLK and Q or QN")
            if "SE" in pins and "SI" not in pins:
                raise CannotRun(f"{name} is a {master} with SE and no SI")
            flops.append((bit, name, output))

        # the edge given to a CLK net reaches every flip-flop on it, so all of them must be deposited
        names = {name for _, name, _ in flops}
        for _, name, _ in flops:
            net = instances[name][1]["CLK"]
            others = clock_loads[net] - names
            others = {other for other in others if scan_shift.output_pin(blocks, instances[other][0])}
            if others:
                raise CannotRun(f"clock net {net} of {name} also clocks {sorted(others)[:3]}")

        reads = ", ".join(f"{'~' if output == 'QN' else ''}{reference(name, output)}"
                          for bit, name, output in reversed(flops))
        state_lines.append(f"      {counter}: return {{{reads}}};")

        # the kit's flip-flops hold their state in a primitive that no assignment reaches, so a
        # deposit forces D and gives CLK one rising edge
        body = [f"      {counter}: begin", "        deposit_state = state;"]
        body += [f"        force {reference(name, 'D')} = deposit_state[{bit}];" for bit, name, _ in flops]
        body.append("        #(0.01);")
        body += [f"        force {reference(name, 'CLK')} = 1'b0;" for _, name, _ in flops]
        body.append("        #(0.01);")
        body += [f"        force {reference(name, 'CLK')} = 1'b1;" for _, name, _ in flops]
        body.append("        #(0.01);")
        body += [f"        release {reference(name, 'CLK')};" for _, name, _ in flops]
        body.append("        #(0.01);")
        body += [f"        release {reference(name, 'D')};" for _, name, _ in flops]
        body.append("      end")
        deposit_lines += body

    include = os.path.join(args.out, "r1_gates.svh")
    with open(include, "w") as handle:
        handle.write(f"// generated by tests/r1/gate_setup.py from {args.netlist}\n\n")
        handle.write("  // a force takes a static variable, which holds the state being deposited\n")
        handle.write("  logic [34:0] deposit_state;\n\n")
        handle.write("  function automatic logic [34:0] counter_state(int counter);\n")
        handle.write("    case (counter)\n" + "\n".join(state_lines) + "\n")
        handle.write("      default: return 'x;\n    endcase\n  endfunction\n\n")
        handle.write("  task automatic write_counter(int counter, logic [34:0] state);\n")
        handle.write("    case (counter)\n" + "\n".join(deposit_lines) + "\n")
        handle.write("      default: ;\n    endcase\n  endtask\n")
    print(f"gate setup: {COUNTERS * 35} counter flip-flops found in {args.netlist}, include {include}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"error: {problem}")
        print("R1 GATE SETUP FAIL (cannot run)")
        sys.exit(2)
