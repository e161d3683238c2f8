#!/usr/bin/env python3
"""Holds one abstract to another: the same macro size and the same signal pins, each with its
direction and the same shapes on the same layers.

Usage: lef_compare.py REFERENCE.lef OTHER.lef
Exits 0 when they agree, 1 on a difference, 2 when a file cannot be read.
"""

import re
import sys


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
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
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
                coordinates = tuple(round(float(value), 4) for value in line.split()[1:5])
                shapes.append((layer, coordinates))
        if not direction or not shapes:
            raise Unreadable(f"{path}: pin {pin} has no direction or no shape")
        pins[pin] = (direction.group(1), sorted(shapes))
    if not pins:
        raise Unreadable(f"{path}: macro {name} has no signal pin")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main(arguments):
    if len(arguments) != 2:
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
