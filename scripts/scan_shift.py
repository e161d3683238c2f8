#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+)$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
BLOCK = re.compile(r"^(module|primitive)\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^end\1\b", re.M | re.S)
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


class CannotRun(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed line: {line!r}")
            chain, position, name = int(match[1]), int(match[2]), match[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise CannotRun(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append(name.replace("\\", ""))
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    masters = {}
    chain_ports = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match[1] not in ("module", "input", "output", "wire", "inout", "assign"):
                name = match[2].lstrip("\\")
                masters[name] = match[1]
                continue
            port = re.match(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", line)
            if port:
                chain_ports = int(port[1]) + 1
    if not masters or chain_ports is None:
        raise CannotRun(f"{path}: no cell instances or no scan_in port found")
    return masters, chain_ports


def kit_blocks(kit_dir):
    blocks = {}
    for file_name in KIT_FILES:
        path = os.path.join(kit_dir, file_name)
        if not os.path.isfile(path):
            raise CannotRun(f"no cell models {path}")
        with open(path) as handle:
            for match in BLOCK.finditer(handle.read()):
                blocks[match[2]] = (match[1], match[0])
    return blocks


def local_modules(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    return names


# the kit models RVT only, and the other flavours have the same function
def write_cell_library(path, masters, blocks, provided):
    modules = []
    for master in sorted(set(masters.values())):
        if master in provided:
            continue
        flavour = FLAVOUR.match(master)
        source = flavour[1] + "R" if flavour else None
        if source not in blocks or blocks[source][0] != "module":
            raise CannotRun(f"no simulation model for cell {master}")
        text = blocks[source][1]
        modules.append((master, re.sub(r"^module\s+" + source + r"\b", "module " + master, text, count=1)))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        for kind, text in blocks.values():
            if kind == "primitive":
                handle.write(text + "\n\n")
        for master, text in modules:
            handle.write(text + "\n\n")
        handle.write("`endcelldefine\n")
    return len(modules), sum(1 for master, text in modules if not master.endswith("_R"))


def output_pin(blocks, master):
    flavour = FLAVOUR.match(master)
    source = flavour[1] + "R" if flavour else master
    if source not in blocks:
        return None
    header = re.match(r"module\s+\S+\s*\(([^)]*)\)", blocks[source][1])
    pins = [pin.strip() for pin in header[1].split(",")] if header else []
    if "QN" in pins:
        return "QN"
    if "Q" in pins:
        return "Q"
    return None


def stimulus_bits(cycles, flush, chain):
    bits = []
    for cycle in range(cycles):
        if cycle < flush:
            bits.append((cycle >> 1) & 1)
        elif cycle < 2 * flush:
            bits.append(1 if cycle == flush + 1 + chain else 0)
        else:
            bits.append(0 if cycle == 2 * flush + 1 + 3 * chain else 1)
    return bits


def measure(stimulus, recorded, covered):
    # recorded[t + length] must equal stimulus[t], inverted or not, for every t up to the last marker at least
    found = []
    for length in range(1, len(stimulus) - covered):
        tail = recorded[length:length + len(stimulus) - length]
        head = stimulus[:len(stimulus) - length]
        if tail == head:
            found.append((length, 0))
        if tail == head.translate(str.maketrans("01", "10")):
            found.append((length, 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""),
                        help="four-state simulator command that compiles and runs")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--exclude-prefix", action="append", default=[], metavar="PREFIX",
                        help="leave out scan flops on no chain whose instance name starts with PREFIX")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains)
    masters, chain_count = read_netlist(args.netlist)
    blocks = kit_blocks(args.kit)
    model_files = sorted(os.path.join(args.models, name) for name in os.listdir(args.models)
                         if name.endswith(".v") or name.endswith(".sv"))
    provided = local_modules(model_files)

    # chain file against the netlist
    errors = []
    if sorted(chains) != list(range(chain_count)):
        errors.append(f"chain file lists chains {sorted(chains)}, the netlist has {chain_count}")
    listed = {}
    expected_inversion = {}
    for chain, members in chains.items():
        inverting = 0
        for name in members:
            if name in listed:
                errors.append(f"{name} is on chains {listed[name]} and {chain}")
            listed[name] = chain
            master = masters.get(name)
            if master is None:
                errors.append(f"chain {chain}: {name} is not in the netlist")
                continue
            pin = output_pin(blocks, master)
            if not master.startswith("SDF") or pin is None:
                errors.append(f"chain {chain}: {name} is a {master}, not a scan flop")
                continue
            inverting += pin == "QN"
        expected_inversion[chain] = inverting % 2
    unchained = [name for name, master in masters.items() if master.startswith("SDF") and name not in listed]

    # spare flops stay off the chains until a metal change uses them
    left_out = {}
    for prefix in args.exclude_prefix:
        left_out[prefix] = [name for name in unchained if name.startswith(prefix)]
        if not left_out[prefix]:
            errors.append(f"prefix {prefix} matches no scan flop on no chain")
    unchained = [name for name in unchained if not any(name.startswith(prefix) for prefix in left_out)]
    for name in unchained[:10]:
        errors.append(f"scan flop {name} ({masters[name]}) is on no chain")
    if len(unchained) > 10:
        errors.append(f"and {len(unchained) - 10} more scan flops on no chain")

    # stimulus long enough to push a walking one through the longest chain
    flush = max(len(members) for members in chains.values()) + args.margin
    cycles = 3 * flush + 3 * chain_count
    streams = {chain: stimulus_bits(cycles, flush, chain) for chain in range(chain_count)}
    stimulus_path = os.path.join(args.out, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    library = os.path.join(args.out, "cells.v")
    models, renamed = write_cell_library(library, masters, blocks, provided)
    record_path = os.path.join(args.out, "record.txt")
    if os.path.exists(record_path):
        os.remove(record_path)

    if not args.simulator:
        raise CannotRun("no simulator command, give --simulator or SIM")
    command = shlex.split(args.simulator) + [library] + model_files + [args.netlist, args.testbench,
               f"+stimulus={stimulus_path}", f"+record={record_path}", f"+cycles={cycles}"]
    log_path = os.path.join(args.out, "simulation.log")
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {args.timeout} s, see {log_path}")
        except OSError as problem:
            raise CannotRun(f"the simulator did not start: {problem}")
    seconds = time.time() - start
    if result.returncode != 0:
        raise CannotRun(f"the simulator exited {result.returncode}, see {log_path}")
    with open(log_path) as log:
        if f"SCAN DONE {cycles} cycles" not in log.read():
            raise CannotRun(f"the testbench did not finish, see {log_path}")

    if not os.path.isfile(record_path):
        raise CannotRun(f"no record {record_path}")
    with open(record_path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles + 1 or any(not re.fullmatch(r"[01xz]{%d}" % chain_count, line) for line in lines):
        raise CannotRun(f"{record_path}: expected {cycles + 1} lines of {chain_count} bits")

    # length and inversion of each chain
    rows = []
    for chain in range(chain_count):
        column = chain_count - 1 - chain
        applied = "".join(str(bit) for bit in streams[chain])
        recorded = "".join(line[column] for line in lines)
        found = measure(applied, recorded, 2 * flush + 2 + 3 * chain)
        length = len(chains.get(chain, []))
        inversion = expected_inversion.get(chain, 0)
        known = min([recorded.find(bit) for bit in "01" if bit in recorded] or [len(recorded)])
        if len(found) == 1:
            measured_length, measured_inversion = found[0]
            status = "ok" if (measured_length, measured_inversion) == (length, inversion) else "MISMATCH"
            # every flop starts unknown, so scan_out must stay unknown for exactly one pass of the chain
            if status == "ok" and known != measured_length:
                status = "X PREFIX"
        else:
            measured_length, measured_inversion = None, None
            status = "NO FIT" if not found else "AMBIGUOUS"
        rows.append((chain, length, measured_length, inversion, measured_inversion, known, status))
        if status != "ok":
            errors.append(f"chain {chain}: {status}, file {length} flops inversion {inversion}, "
                          f"shift {measured_length} inversion {measured_inversion}")

    report_path = os.path.join(args.out, "scan_shift.rpt")
    with open(report_path, "w") as report:
        report.write(f"netlist {args.netlist}\nchains {args.chains}\n")
        report.write(f"{cycles} shift cycles at 10 ns, {models} cell models ({renamed} renamed from RVT), "
                     f"{seconds:.1f} s to compile and run\n\n")
        report.write("chain  listed  shifted  inversion  shifted  first known  status\n")
        for chain, length, measured_length, inversion, measured_inversion, known, status in rows:
            report.write(f"{chain:5}  {length:6}  {measured_length if measured_length is not None else '-':>7}  "
                         f"{inversion:9}  {measured_inversion if measured_inversion is not None else '-':>7}  "
                         f"{known:11}  {status}\n")
        report.write(f"\n{sum(len(members) for members in chains.values())} flops listed, "
                     f"{sum(1 for master in masters.values() if master.startswith('SDF'))} scan flops in the netlist\n")
        for prefix, names in left_out.items():
            report.write(f"{len(names)} scan flops on no chain left out by prefix {prefix}\n")
        for error in errors:
            report.write(f"error: {error}\n")
        report.write("SCAN SHIFT FAIL\n" if errors else "SCAN SHIFT PASS\n")
    with open(report_path) as report:
        sys.stdout.write(report.read())
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"error: {problem}")
        print("SCAN SHIFT FAIL (cannot run)")
        sys.exit(2)
