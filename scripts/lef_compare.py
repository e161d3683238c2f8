#!/usr/bin/env python3
"""Holds one abstract to another: the same macro size and the same signal pins, each with its
direction and the same shapes on the same layers.

With --by-rank the outlines and positions may differ: each signal pin must keep its direction,
use, layers, edge and rank along that edge. The edge is the side of the abstract's own outline
that the pin's shape touches, and the rank counts from the west end of the south and north
edges and from the south end of the west and east edges, as the pin order view does.

Usage: lef_compare.py [--by-rank] REFERENCE.lef OTHER.lef
Exits 0 when they agree, 1 on a difference, 2 when a file cannot be read.
"""

import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error)) from None
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    uses = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        uses[pin] = use.group(1) if use else "SIGNAL"
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    raise Unreadable(f"{path}: pin {pin} has a shape before its layer")
                try:
                    coordinates = tuple(round(float(value), 4) for value in line.rstrip(" ;").split()[1:])
                except ValueError:
                    coordinates = ()
                if len(coordinates) != 4:
                    raise Unreadable(f"{path}: pin {pin} has a shape that is not read: {line}")
                shapes.append((layer, coordinates))
        if not direction or not shapes:
            raise Unreadable(f"{path}: pin {pin} has no direction or no shape")
        pins[pin] = (direction.group(1), sorted(shapes))
    if not pins:
        raise Unreadable(f"{path}: macro {name} has no signal pin")
    return name, (float(size.group(1)), float(size.group(2))), pins, uses, origin


EDGE_AXIS = {"south": 0, "north": 0, "west": 1, "east": 1}


def placements(path, abstract):
    # a pin on no single edge gets the reason as its edge, and no rank
    _, (width, height), pins, uses, origin = abstract
    if origin != (0.0, 0.0):
        raise Unreadable(f"{path}: ORIGIN {origin[0]} {origin[1]}, so the outline is not read")
    width, height = round(width, 4), round(height, 4)
    placed = {}
    for pin, (direction, shapes) in pins.items():
        edges = set()
        positions = []
        outside = False
        for _, (x_low, y_low, x_high, y_high) in shapes:
            if x_low < 0 or y_low < 0 or x_high > width or y_high > height:
                outside = True
                continue
            touched = {"west": x_low == 0, "east": x_high == width,
                       "south": y_low == 0, "north": y_high == height}
            for edge, touches in touched.items():
                if touches:
                    edges.add(edge)
                    centre = ((x_low + x_high) / 2, (y_low + y_high) / 2)
                    positions.append((edge, centre[EDGE_AXIS[edge]]))
        if outside:
            edge = "a shape outside the outline"
        elif len(edges) != 1:
            edge = "on edges " + " and ".join(sorted(edges)) if edges else "on no edge"
        else:
            edge = edges.pop()
        position = min((value for side, value in positions if side == edge), default=None)
        placed[pin] = {"direction": direction, "use": uses[pin],
                       "layer": ",".join(sorted({layer for layer, _ in shapes})),
                       "edge": edge, "position": position, "rank": None}
    for edge in EDGE_AXIS:
        along = sorted((entry["position"], pin) for pin, entry in placed.items() if entry["edge"] == edge)
        for rank, (_, pin) in enumerate(along):
            placed[pin]["rank"] = rank
    return placed


def compare_by_rank(arguments):
    try:
        reference = read(arguments[0])
        other = read(arguments[1])
        reference_pins = placements(arguments[0], reference)
        other_pins = placements(arguments[1], other)
    except Unreadable as error:
        print(f"error: {error}")
        return 2
    differences = []
    if reference[0] != other[0]:
        differences.append(f"macro {other[0]}, not {reference[0]}")
    for pin in sorted(set(reference_pins) | set(other_pins)):
        if pin not in other_pins:
            differences.append(f"pin {pin} is missing")
            continue
        if pin not in reference_pins:
            differences.append(f"pin {pin} is new")
            continue
        was, now = reference_pins[pin], other_pins[pin]
        for field in ("direction", "use", "layer"):
            if now[field] != was[field]:
                differences.append(f"pin {pin}: {field} {now[field]}, not {was[field]}")
        unplaced = [(path, entry["edge"]) for path, entry in ((arguments[0], was), (arguments[1], now))
                    if entry["edge"] not in EDGE_AXIS]
        for path, reason in unplaced:
            differences.append(f"pin {pin}: {reason} in {path}")
        if unplaced:
            continue
        if now["edge"] != was["edge"]:
            differences.append(f"pin {pin}: edge {now['edge']}, not {was['edge']}")
        elif now["rank"] != was["rank"]:
            differences.append(f"pin {pin}: rank {now['rank']} on the {now['edge']} edge, not {was['rank']}")
    for difference in differences:
        print(f"FAIL {difference}")
    on_edge = Counter(entry["edge"] for entry in reference_pins.values())
    counts = ", ".join(f"{edge} {on_edge[edge]}" for edge in EDGE_AXIS if on_edge[edge])
    print(f"lef compare by rank: {arguments[1]} ({other[1][0]:g} x {other[1][1]:g}) against {arguments[0]} "
          f"({reference[1][0]:g} x {reference[1][1]:g}): {len(reference_pins)} signal pins ({counts}), "
          f"{len(differences)} differences")
    return 1 if differences else 0


def main(arguments):
    if arguments[:1] == ["--by-rank"] and len(arguments) == 3:
        return compare_by_rank(arguments[1:])
    if len(arguments) != 2 or "--by-rank" in arguments:
        print(__doc__.strip())
        return 2
    try:
        reference = read(arguments[0])
        other = read(arguments[1])
    except Unreadable as error:
        print(f"error: {error}")
        return 2
    differences = []
    if reference[0] != other[0]:
        differences.append(f"macro {other[0]}, not {reference[0]}")
    if reference[1] != other[1]:
        differences.append(f"size {other[1][0]} x {other[1][1]}, not {reference[1][0]} x {reference[1][1]}")
    for pin in sorted(set(reference[2]) | set(other[2])):
        if pin not in other[2]:
            differences.append(f"pin {pin} is missing")
        elif pin not in reference[2]:
            differences.append(f"pin {pin} is new")
        elif reference[2][pin] != other[2][pin]:
            differences.append(f"pin {pin}: {other[2][pin]}, not {reference[2][pin]}")
    for difference in differences:
        print(f"FAIL {difference}")
    print(f"lef compare: {arguments[1]} against {arguments[0]}: {len(reference[2])} signal pins, "
          f"{len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
