#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(SL|L|R)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*\(.*\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri|assign)\b")

# fill, decap and tap cells have no function, and counting them would dilute the share
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


class CannotRun(Exception):
    pass


def statements(text):
    # escaped identifiers can hold a semicolon, so they are kept whole
    current = []
    for token in re.finditer(r"\\\S+|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", text, re.S):
        piece = token.group(0)
        if piece.startswith("//") or piece.startswith("/*"):
            continue
        if piece == ";":
            yield " ".join("".join(current).split())
            current = []
        else:
            current.append(piece)
    rest = " ".join("".join(current).split())
    if rest:
        yield rest


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(" + IDENTIFIER + r")", text, re.M)
    masters = []
    for statement in statements(text):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement or statement.startswith("module ") or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed statement: {statement[:120]!r}")
        if match[1] in modules:
            raise CannotRun(f"{path}: hierarchical netlist, module {match[1]} is instantiated")
        masters.append(match[1])
    if len(modules) != 1:
        raise CannotRun(f"{path}: expected one module, found {len(modules)}")
    return masters


def def_masters(path):
    masters = []
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()!r}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            component = pending.split()
            pending = ""
            if len(component) < 3 or component[0] != "-":
                raise CannotRun(f"{path}:{number}: unparsed component: {' '.join(component)[:120]!r}")
            masters.append(component[2])
    if declared is None or inside:
        raise CannotRun(f"{path}: no complete COMPONENTS section")
    if declared != len(masters):
        raise CannotRun(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share of cells, percent")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        raise CannotRun(f"no file {args.design}")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    elif args.design.endswith(".v"):
        masters = netlist_masters(args.design)
    else:
        raise CannotRun(f"{args.design}: neither .v nor .def")

    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[FLAVOURS[match[1]]] += 1
        else:
            others[master] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CannotRun(f"{args.design}: no standard cells found")

    lines = [f"design {args.design}",
             f"{cells} standard cells, {physical} fill, decap and tap cells left out, "
             f"{sum(others.values())} other instances left out"]
    for master, count in sorted(others.items()):
        lines.append(f"  other: {master} {count}")
    for flavour in ("SLVT", "LVT", "RVT"):
        lines.append(f"{flavour:5} {counts[flavour]:7}  {100.0 * counts[flavour] / cells:5.1f}%")
    share = 100.0 * counts["SLVT"] / cells
    passed = share <= args.limit
    lines.append(f"FIGURE slvt_pct {share:.2f}")
    lines.append(f"VT MIX {'PASS' if passed else 'FAIL'}: SLVT {share:.2f}% of cells, limit {args.limit:g}%")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError) as problem:
        print(f"error: {problem}")
        print("VT MIX FAIL (cannot run)")
        sys.exit(2)
