#!/usr/bin/env python3
"""Port arcs and clock tree paths of two Liberty views of the block, side by side."""
import argparse
import sys

from liberty_ports import CLOCKS, INTERFACES, CannotRun, read_view, timed_pins


def figure(entry, key, pick):
    values = entry.get(key, [])
    return pick(values) if values else None


def rows(view):
    figures, clock_tree = view[1], view[3]
    table = {}
    for (interface, direction), entry in figures.items():
        if direction == "input":
            table[(interface, direction, "setup")] = figure(entry, "setup", max)
            table[(interface, direction, "hold")] = figure(entry, "hold", max)
        else:
            table[(interface, direction, "clock to output, least")] = figure(entry, "clock_to_output_min", min)
            table[(interface, direction, "clock to output, greatest")] = figure(entry, "clock_to_output_max", max)
            if entry.get("through_max"):
                table[(interface, direction, "reset to output, greatest")] = figure(entry, "through_max", max)
    for clock in sorted(CLOCKS):
        table[(f"clock tree {clock}", "", "least")] = clock_tree[(clock, "min_clock_tree_path")]
        table[(f"clock tree {clock}", "", "greatest")] = clock_tree[(clock, "max_clock_tree_path")]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="ps at the clock pin")
    parser.add_argument("--data-transition", type=float, default=20.0, help="ps at the data pins")
    parser.add_argument("--load", type=float, default=5.0, help="fF on every output")
    arguments = parser.parse_args()
    point = {"clock": arguments.clock_transition, "data": arguments.data_transition, "load": arguments.load}

    try:
        before = read_view(arguments.before, point)
        after = read_view(arguments.after, point)
        if timed_pins(before) != timed_pins(after):
            raise CannotRun("the two views do not time the same pins")
        old, new = rows(before), rows(after)
        if set(old) != set(new):
            raise CannotRun("the two views do not have the same arcs")
    except (CannotRun, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    print(f"before {arguments.before} ({before[0]}), after {arguments.after} ({after[0]})")
    print(f"clock and data transition {point['clock']:g} and {point['data']:g} ps, load {point['load']:g} fF; ps")
    print(f"{'interface':26} {'dir':6} {'figure':26} {'before':>8} {'after':>8} {'change':>8}")
    order = [name for name, _ in INTERFACES] + ["scan, cfg_clk chain"]
    def place(key):
        name = key[0]
        return (order.index(name) if name in order else len(order), name, key[1] != "input", key[2])
    for key in sorted(old, key=place):
        if old[key] is None or new[key] is None:
            continue
        print(f"{key[0]:26} {key[1]:6} {key[2]:26} {old[key]:8.1f} {new[key]:8.1f} {new[key] - old[key]:+8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
