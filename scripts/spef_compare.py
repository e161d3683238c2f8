#!/usr/bin/env python3
"""Two SPEF files of one layout compared net by net: total capacitance (the *D_NET figure)
and total resistance (the sum of the *RES section), each as (candidate - reference) / reference.

Exits 1 where a net of one file is missing from the other, where the share of nets beyond
--tolerance (percent) on capacitance or resistance exceeds --max-beyond (percent of nets),
or where a median difference exceeds --max-median (percent); exits 2 where a file cannot be read.
"""
import argparse
import statistics
import sys


class CannotRun(Exception):
    pass


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Per net: (total capacitance in F, total resistance in ohm, resistor count)."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    raise CannotRun(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1])
                if name in nets:
                    raise CannotRun(f"{path}:{number}: net {name} twice")
                try:
                    nets[name] = [float(words[2]) * cap_unit, 0.0, 0]
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed *D_NET line: {line.strip()!r}")
                current = name
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                if current is None:
                    raise CannotRun(f"{path}:{number}: *RES outside a net")
                section = "res"
            elif key == "*END":
                current = None
                section = None
            elif section == "res":
                if len(words) != 4:
                    raise CannotRun(f"{path}:{number}: unparsed resistor: {line.strip()!r}")
                nets[current][1] += float(words[3]) * res_unit
                nets[current][2] += 1
    if not nets:
        raise CannotRun(f"{path}: no *D_NET")
    return nets


def relative(candidate, reference):
    if reference == 0.0:
        return 0.0 if candidate == 0.0 else float("inf")
    return (candidate - reference) / reference * 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="SPEF that the candidate is held to")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent per net")
    parser.add_argument("--max-beyond", type=float, default=0.0,
                        help="percent of nets that may stand beyond the tolerance")
    parser.add_argument("--max-median", type=float, default=1.0, help="percent")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", help="file for the per-net differences beyond the tolerance")
    args = parser.parse_args()
    try:
        reference = read_spef(args.reference)
        candidate = read_spef(args.candidate)
    except (CannotRun, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("spef compare: FAIL (cannot run)")
        return 2

    errors = []
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    if only_reference:
        errors.append(f"{len(only_reference)} nets of the reference are missing, first {only_reference[0]}")
    if only_candidate:
        errors.append(f"{len(only_candidate)} nets are not in the reference, first {only_candidate[0]}")
    common = sorted(set(reference) & set(candidate))
    label = f"{args.label}: " if args.label else ""
    print(f"{label}reference {args.reference}, candidate {args.candidate}, {len(common)} nets in both")
    lines = []
    for index, quantity in ((0, "capacitance"), (1, "resistance")):
        differences = [(relative(candidate[net][index], reference[net][index]), net) for net in common]
        values = [value for value, _ in differences]
        median = statistics.median(values)
        worst, worst_net = max(differences, key=lambda item: abs(item[0]))
        over = [(value, net) for value, net in differences if abs(value) > args.tolerance]
        share = 100.0 * len(over) / len(common)
        unit = 1e15 if index == 0 else 1.0
        print(f"{label}{quantity}: median {median:+.3f}%, worst {worst:+.3f}% on {worst_net} "
              f"({candidate[worst_net][index] * unit:.4g} against {reference[worst_net][index] * unit:.4g} "
              f"{'fF' if index == 0 else 'ohm'}), {len(over)} nets beyond {args.tolerance:g}% ({share:.2f}%)")
        if abs(median) > args.max_median:
            errors.append(f"{quantity}: median {median:+.3f}% beyond {args.max_median:g}%")
        if share > args.max_beyond:
            errors.append(f"{quantity}: {len(over)} nets ({share:.2f}%) beyond {args.tolerance:g}%, "
                          f"more than {args.max_beyond:g}% of nets")
        for value, net in sorted(over, key=lambda item: -abs(item[0])):
            lines.append(f"{quantity} {net} {value:+.3f}% candidate {candidate[net][index]:.6g} "
                         f"reference {reference[net][index]:.6g}")
    if args.report:
        with open(args.report, "w") as file:
            file.write("# generated by scripts/spef_compare.py: nets beyond the tolerance\n")
            file.write("\n".join(lines) + ("\n" if lines else ""))
    for error in errors:
        print(f"error: {error}")
    print(f"spef compare: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
