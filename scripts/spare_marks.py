#!/usr/bin/env python3
"""Drawing primitives (ImageMagick MVG) that mark each spare cluster on the layout picture."""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose die the picture shows")
    parser.add_argument("--report", required=True, help="the ECO's report, with one spare line a cell")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--radius", type=int, default=5)
    arguments = parser.parse_args()

    with open(arguments.def_file) as def_file:
        head = def_file.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        fail(f"{arguments.def_file}: no units or die area")
    scale_um = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale_um for value in die.groups())

    clusters = defaultdict(list)
    with open(arguments.report) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "spare":
                if len(words) != 5:
                    fail(f"{arguments.report}: bad spare line: {line.strip()}")
                cluster = words[1].rsplit("_", 1)[0]
                clusters[cluster].append((float(words[3]), float(words[4])))
    if not clusters:
        fail(f"{arguments.report}: no spare cells")

    scale = arguments.width / (x1 - x0)
    for cluster, points in sorted(clusters.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        column = round((x - x0) * scale)
        row = round((y1 - y) * scale)
        print(f"circle {column},{row} {column + arguments.radius},{row}")
    print(f"{len(clusters)} clusters", file=sys.stderr)


if __name__ == "__main__":
    main()
