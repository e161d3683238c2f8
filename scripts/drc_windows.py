#!/usr/bin/env python3
"""Windows of the die that the deck check drew in each run, and their union.

Each drc/windowN.gds of a sign-off run holds the shapes near one window of the die's grid
of windows of about 10 um, written whole, and the nearest tap cell.
"""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db
import numpy

WINDOW_UM = 10.0
MARGIN_UM = 0.6
# half a database unit, since a shape that starts on the margin's edge reads a hair beyond it
EDGE_UM = 0.0005
TAP_SHAPES = 50


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def grid(width, height):
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    return columns, lines, width / columns, height / lines


def window_of(path, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        fail(f"{path}: no top cell")
    columns, lines, pitch_x, pitch_y = grid(die.width(), die.height())

    boxes = []
    for layer in layout.layer_indexes():
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            if not box.empty() and box != die:
                boxes.append((box.left, box.bottom, box.right, box.top))
            iterator.next()
    if len(boxes) < 100:
        fail(f"{path}: only {len(boxes)} shapes")
    boxes = numpy.array(boxes)

    # every shape of the file touches its window and margin, but for the one tap cell
    # added for the latch-up rule, so the window is the cell that the fewest shapes miss
    misses = {}
    for column in range(columns):
        for line in range(lines):
            left = die.left + column * pitch_x - MARGIN_UM - EDGE_UM
            bottom = die.bottom + line * pitch_y - MARGIN_UM - EDGE_UM
            right = left + pitch_x + 2 * (MARGIN_UM + EDGE_UM)
            top_edge = bottom + pitch_y + 2 * (MARGIN_UM + EDGE_UM)
            touching = ((boxes[:, 0] <= right) & (boxes[:, 2] >= left)
                        & (boxes[:, 1] <= top_edge) & (boxes[:, 3] >= bottom))
            misses[(column, line)] = int(len(boxes) - touching.sum())
    ranked = sorted(misses.items(), key=lambda item: item[1])
    (best, missed), (_, runner_up) = ranked[0], ranked[1]
    if missed > TAP_SHAPES or runner_up <= 2 * TAP_SHAPES:
        fail(f"{path}: no clear window (best {best} misses {missed} shapes, the next {runner_up})")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--targets", type=Path,
                        help="cells and wires (kind, name, detail, x0, y0, x1, y1 in um) whose windows are listed")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    arguments = parser.parse_args()

    die = db.DBox(0, 0, *arguments.die)
    columns, lines, _, _ = grid(die.width(), die.height())
    total = columns * lines
    targets = read_targets(arguments.targets, die) if arguments.targets else set()
    drawn = set()
    for run in arguments.runs:
        files = sorted((run / "drc").glob("window*.gds"))
        if not files:
            fail(f"{run}: no drc/window*.gds")
        windows = {window_of(path, die) for path in files}
        if len(windows) != len(files):
            fail(f"{run}: {len(files)} window files give only {len(windows)} windows")
        new = windows - drawn
        drawn |= windows
        line = f"{run}: {len(windows)} windows, {len(new)} new, {len(drawn)} of {total} drawn so far"
        if targets:
            line += f", {len(new & targets)} new targets, {len(targets & drawn)} of {len(targets)} targets"
        print(line)

    print(f"drawn: {len(drawn)} of {total} windows, {100.0 * len(drawn) / total:.1f}% of the die")
    for line in reversed(range(lines)):
        row = ""
        for column in range(columns):
            if (column, line) in targets:
                row += "T" if (column, line) in drawn else "o"
            else:
                row += "#" if (column, line) in drawn else "."
        print(row)
    if arguments.targets:
        missing = sorted(targets - drawn)
        print(f"targets: {len(targets)} windows hold the listed cells and wires, {len(targets) - len(missing)} drawn, "
              f"{len(missing)} not drawn (T drawn, o not drawn)")
        for column, line in missing:
            print(f"not drawn: window {column},{line}")


def read_targets(path, die):
    """Windows that a listed cell or wire shape touches, on the grid of the runs."""
    columns, lines, pitch_x, pitch_y = grid(die.width(), die.height())
    windows = set()
    count = 0
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split()
        if not words:
            continue
        if len(words) != 7 or words[0] not in ("cell", "wire"):
            fail(f"{path}:{number}: not a cell or wire line: {text}")
        try:
            x0, y0, x1, y1 = (float(word) for word in words[3:])
        except ValueError:
            fail(f"{path}:{number}: bad coordinates: {text}")
        if x1 < x0 or y1 < y0 or x0 < die.left or y0 < die.bottom or x1 > die.right or y1 > die.top:
            fail(f"{path}:{number}: box outside the die: {text}")
        first_column, last_column = int(x0 // pitch_x), min(columns - 1, int(x1 // pitch_x))
        first_line, last_line = int(y0 // pitch_y), min(lines - 1, int(y1 // pitch_y))
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                windows.add((column, line))
        count += 1
    if count == 0:
        fail(f"{path}: no cells or wires")
    return windows


if __name__ == "__main__":
    main()
