#!/usr/bin/env python3
# deliberate input for scripts/scan_shift.py: a final netlist with two spare cell clusters added,
# each with a scan flop on no chain whose inputs and clock sit on the cluster's tie-low cell
#
#     scan_shift_two_spares.py FINAL.v OUT.v
import sys

CLUSTER = [
    ("INVx1", "inv0", ["A"]),
    ("INVx1", "inv1", ["A"]),
    ("NAND2xp33", "nand0", ["A", "B"]),
    ("NAND2xp33", "nand1", ["A", "B"]),
    ("NOR2xp33", "nor0", ["A", "B"]),
    ("NOR2xp33", "nor1", ["A", "B"]),
    ("AOI22xp33", "aoi", ["A1", "A2", "B1", "B2"]),
    ("OAI22xp33", "oai", ["A1", "A2", "B1", "B2"]),
    ("XOR2xp5", "xor", ["A", "B"]),
    ("BUFx4", "buf", ["A"]),
]
SPARES = ["spare_c01", "spare_c02"]


def cluster(name):
    low = f"{name}_low"
    lines = [f" wire {low};", f" TIELOx1_ASAP7_75t_L {name}_tielo (.L({low}));"]
    for cell, role, inputs in CLUSTER:
        pins = ", ".join(f".{pin}({low})" for pin in inputs)
        lines.append(f" {cell}_ASAP7_75t_L {name}_{role} ({pins}, .Y());")
    lines.append(f" SDFHx1_ASAP7_75t_L {name}_flop (.CLK({low}), .D({low}), .SE({low}), .SI({low}), .QN());")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift_two_spares.py FINAL.v OUT.v")
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")
    ends = [index for index, line in enumerate(lines) if line.strip() == "endmodule"]
    if len(ends) != 1:
        sys.exit(f"{sys.argv[1]}: expected one module, found {len(ends)} endmodule lines")
    if any(f" {name}_" in line for line in lines for name in SPARES):
        sys.exit(f"{sys.argv[1]}: already holds spare cells")

    added = [line for name in SPARES for line in cluster(name)]
    lines[ends[0]:ends[0]] = added
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(SPARES)} spare clusters, {len(SPARES)} scan flops on no chain, added to {sys.argv[2]}")


if __name__ == "__main__":
    main()
