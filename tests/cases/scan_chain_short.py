#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\d+) (\d+) (\S+)$")

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
args = parser.parse_args()

# drop one flop and renumber the rest of its chain, so that the file still reads in order
lines = []
seen = {}
dropped = None
with open(args.chains) as handle:
    for number, line in enumerate(handle, 1):
        match = LINE.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"{args.chains}:{number}: unparsed line: {line.rstrip()!r}")
        chain, position, name = int(match[1]), int(match[2]), match[3]
        if position != seen.get(chain, 0):
            sys.exit(f"{args.chains}:{number}: chain {chain} position {position} out of order")
        seen[chain] = position + 1
        if chain == args.chain and position == args.position:
            dropped = name
            continue
        if chain == args.chain and dropped is not None:
            position -= 1
        lines.append(f"{chain} {position} {name}\n")

if dropped is None:
    sys.exit(f"{args.chains}: chain {args.chain} has no position {args.position}")
if seen[args.chain] < 2:
    sys.exit(f"{args.chains}: chain {args.chain} has a single flop")

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"scan_chain_short: {dropped} dropped from chain {args.chain} at position {args.position}, "
      f"{seen[args.chain] - 1} of {seen[args.chain]} flops listed")
