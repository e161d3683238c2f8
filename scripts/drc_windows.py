#!/usr/bin/env python3
"""Windows of the die that the deck check drew in each run, and their union.

Each drc/windowN.gds of a sign-off run holds the shapes near one window of the die's grid
of windows of about 10 um. The window is taken as the grid cell that holds the most whole
shapes and instances of the file.
"""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6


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
    votes = {}

    def vote(box):
        if box.empty():
            return
        column = int((box.center().x - die.left) // pitch_x)
        line = int((box.center().y - die.bottom) // pitch_y)
        cell = db.DBox(die.left + column * pitch_x, die.bottom + line * pitch_y,
                       die.left + (column + 1) * pitch_x, die.bottom + (line + 1) * pitch_y)
        if box.inside(cell.enlarged(MARGIN_UM + 0.1, MARGIN_UM + 0.1)):
            votes[(column, line)] = votes.get((column, line), 0) + 1

    for instance in top.each_inst():
        vote(instance.dbbox())
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            vote(shape.dbbox())
    if not votes:
        fail(f"{path}: no shape lies inside one window")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 2 > ranked[0][1]:
        fail(f"{path}: no clear window ({ranked[0]} against {ranked[1]})")
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders")
    arguments = parser.parse_args()

    die = db.DBox(0, 0, *arguments.die)
    columns, lines, _, _ = grid(die.width(), die.height())
    total = columns * lines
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
        print(f"{run}: {len(windows)} windows, {len(new)} new, {len(drawn)} of {total} drawn so far")

    print(f"drawn: {len(drawn)} of {total} windows, {100.0 * len(drawn) / total:.1f}% of the die")
    for line in reversed(range(lines)):
        print("".join("#" if (column, line) in drawn else "." for column in range(columns)))


if __name__ == "__main__":
    main()
