#!/usr/bin/env python3
"""Bad input for the views check: one hold arc of a timing model moved by a constant.

    views_check_hold_shift.py MODEL.lib PIN RELATED EDGE SHIFT_PS > OUT.lib

Every value of the hold_rising table of PIN against RELATED for EDGE (rise or fall) is moved
by SHIFT_PS; a negative shift makes the model ask less hold than before, that is, more
optimistic. Exits 1 unless exactly one table was moved.
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, pin, related, edge, shift = sys.argv[1:]
    shift = float(shift)
    table = f"{edge}_constraint"
    with open(path) as file:
        lines = file.read().split("\n")
    in_pin = False
    timing = None
    in_table = False
    moved = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{$', stripped)
        if match:
            in_pin = match[1] == pin
            continue
        if not in_pin:
            continue
        if stripped == "timing() {":
            timing = {"related": None, "type": None}
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split(":", 1)[1].strip(' ";')
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":", 1)[1].strip(' ";')
        elif timing is not None and stripped.startswith(f"{table}("):
            in_table = timing == {"related": related, "type": "hold_rising"}
        elif in_table and stripped.startswith("}"):
            in_table = False
            moved += 1
        elif in_table and "values(" in stripped or in_table and stripped.startswith('"'):
            lines[index] = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                  lambda number: f"{float(number[0]) + shift:.4f}", line)
    if moved != 1:
        sys.exit(f"error: {moved} hold_rising {table} tables of {pin} against {related} in {path}, expected one")
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
