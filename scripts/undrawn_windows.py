#!/usr/bin/env python3
"""The deck-check windows that no run drew, with what each holds.

Reads the map of drawn windows that make drc-windows prints (north at the top, one character a
window: '#' or 'T' drawn, '.' or 'o' not drawn), the layout's DEF, the macros' LEF sizes and the
floorplan numbers of the flow's settings files. For each window it gives the region that covers
the largest share of it and its count of signal wire shapes: the wire segments, vias and patches
of the DEF's NETS section on nets of USE SIGNAL whose box touches the window. A shape that
touches two windows counts in both. Clock and supply nets are not counted.

Regions, as the floorplan document names them: macro interior (inside a macro's outline), channel
(the accumulator row outside its macros), lane band (west of the band's east edge and south of the
accumulator row, with the halo strip under the row), east region (east of the band's edge, outside
the profile store and dirty-state memory). The die margin counts with the region that it borders.
"""
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

WINDOW_UM = 10.0
REGIONS = ("macro interior", "channel", "lane band", "east region")
ROLES = {"fakeregfile_128x64": "accumulator", "fakeram_256x128": "profile store",
         "fakeram7_64x28": "dirty-state memory"}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def grid(width, height):
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    return columns, lines, width / columns, height / lines


def read_settings(paths):
    """The last value given to each floorplan number over the settings files, in order."""
    names = ("core_margin", "macro_grid_x", "macro_halo", "lane_band_fraction")
    values = {}
    for path in paths:
        for text in path.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", text)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"settings: no value for {', '.join(missing)}")
    return values


def read_map(path, columns, lines):
    """Drawn flags by (column, line), line 0 at the south, from the last block of map rows."""
    blocks, block = [], []
    for text in path.read_text().splitlines():
        text = text.strip()
        if text and set(text) <= set("#.To"):
            block.append(text)
        else:
            if block:
                blocks.append(block)
            block = []
    if block:
        blocks.append(block)
    if not blocks:
        fail(f"{path}: no map of windows")
    rows = blocks[-1]
    if len(rows) != lines or any(len(row) != columns for row in rows):
        fail(f"{path}: map of {len(rows)} rows of {sorted({len(row) for row in rows})} windows, "
             f"the die's grid is {lines} rows of {columns}")
    drawn = {}
    for index, row in enumerate(rows):
        line = lines - 1 - index
        for column, character in enumerate(row):
            drawn[(column, line)] = character in "#T"
    return drawn


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for text in path.read_text().splitlines():
            words = text.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None
    if not sizes:
        fail("no macro SIZE in the LEF files")
    return sizes


def read_def(path, sizes):
    """Die, rows' extent, macros (name, master, box) and signal wire shape boxes, all in um."""
    units = die = None
    rows = []
    macros = []
    shapes = []
    section = None
    net_text = []
    nets = 0

    def finish_net(text):
        words = " ".join(text).replace(";", " ; ").split()
        use = "SIGNAL"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        if use != "SIGNAL" or "ROUTED" not in words:
            return
        parse_routes(words[words.index("ROUTED") + 1:], units, shapes, path)

    with path.open() as stream:
        for text in stream:
            words = text.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) / units
                    rows.append((x, y, x + count_x * step_x if count_y == 1 else x, y))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
            elif section == "components":
                if words[0] == "END":
                    section = None
                elif words[0] == "-" and words[2] in sizes:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not match:
                        fail(f"{path}: macro {words[1]} without a placement")
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    width, height = sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((words[1].replace("\\", ""), words[2], (x, y, x + width, y + height)))
            elif section == "nets":
                if words[0] == "END":
                    if net_text:
                        finish_net(net_text)
                    section = "done"
                elif words[0] == "-":
                    if net_text:
                        finish_net(net_text)
                    net_text = [text]
                    nets += 1
                else:
                    net_text.append(text)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if section != "done" or nets == 0:
        fail(f"{path}: no complete NETS section")
    if not rows:
        fail(f"{path}: no ROW")
    if not macros:
        fail(f"{path}: no placed macro of the LEF files")
    if not shapes:
        fail(f"{path}: no routed signal net")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return die, core, macros, shapes


def parse_routes(words, units, shapes, path):
    """Wire segments, vias and patches of one net's routing, as boxes of the centre lines."""
    index = 0
    point = None
    while index < len(words):
        word = words[index]
        if word == "+":
            return
        if word in (";", "NEW"):
            point = None
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2:
                fail(f"{path}: point without two coordinates near {' '.join(words[index:index + 6])}")
            x = point[0] if values[0] == "*" and point else None
            y = point[1] if values[1] == "*" and point else None
            try:
                x = float(values[0]) / units if x is None else x
                y = float(values[1]) / units if y is None else y
            except ValueError:
                fail(f"{path}: unparsed point {' '.join(words[index:close + 1])}")
            if point is not None:
                shapes.append((min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                fail(f"{path}: unparsed RECT near {' '.join(words[index:index + 8])}")
            dx0, dy0, dx1, dy1 = (float(value) / units for value in words[index + 2:index + 6])
            shapes.append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
            continue
        if word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if re.fullmatch(r"M\d+|V\d+", word) and point is None:
            index += 1
            continue
        if re.fullmatch(r"\d+", word):
            # a route width or a point's extension
            index += 1
            continue
        if point is not None:
            # a via at the current point
            shapes.append((point[0], point[1], point[0], point[1]))
            index += 1
            continue
        fail(f"{path}: unparsed routing word {word!r} near {' '.join(words[index:index + 6])}")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def region_shares(window, die, core, macros, settings):
    """Area of the window in each region, the die margin joined to the region it borders."""
    band_x1 = math.floor((core[0] + settings["lane_band_fraction"] * (core[2] - core[0]))
                         / settings["macro_grid_x"] + 1e-6) * settings["macro_grid_x"]
    accumulators = [box for name, master, box in macros if "u_accumulator" in name]
    if not accumulators:
        fail("no accumulator macro (instance name with u_accumulator)")
    row_y = min(box[1] for box in accumulators)
    macro_area = sum(overlap(window, box) for _, _, box in macros)
    row_area = overlap(window, (die[0], row_y, band_x1, die[3]))
    row_macros = sum(overlap(window, box) for box in accumulators)
    east_area = overlap(window, (band_x1, die[1], die[2], die[3]))
    east_macros = sum(overlap(window, box) for name, _, box in macros if box[0] >= band_x1 - 1e-6)
    band_area = overlap(window, (die[0], die[1], band_x1, row_y))
    return {
        "macro interior": macro_area,
        "channel": row_area - row_macros,
        "lane band": band_area,
        "east region": east_area - east_macros,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", type=Path, required=True, help="output of make drc-windows, or a file with its map")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the layout's final DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--settings", type=Path, nargs="+", required=True, help="the flow's settings files, in order")
    parser.add_argument("--label", default="", help="name of the layout in the heading")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    die, core, macros, shapes = read_def(arguments.def_path, sizes)
    columns, lines, pitch_x, pitch_y = grid(die[2] - die[0], die[3] - die[1])
    drawn = read_map(arguments.map, columns, lines)

    counts = {}
    for column in range(columns):
        for line in range(lines):
            counts[(column, line)] = 0
    for box in shapes:
        first_column = max(0, min(columns - 1, int((box[0] - die[0]) // pitch_x)))
        last_column = max(0, min(columns - 1, int((box[2] - die[0]) // pitch_x)))
        first_line = max(0, min(lines - 1, int((box[1] - die[1]) // pitch_y)))
        last_line = max(0, min(lines - 1, int((box[3] - die[1]) // pitch_y)))
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                counts[(column, line)] += 1

    rows = []
    for (column, line), is_drawn in sorted(drawn.items()):
        window = (die[0] + column * pitch_x, die[1] + line * pitch_y,
                  die[0] + (column + 1) * pitch_x, die[1] + (line + 1) * pitch_y)
        shares = region_shares(window, die, core, macros, settings)
        area = (window[2] - window[0]) * (window[3] - window[1])
        if abs(sum(shares.values()) - area) > 1e-3 * area:
            fail(f"window {column},{line}: regions cover {sum(shares.values()):.2f} of {area:.2f} um2")
        region = max(REGIONS, key=lambda name: shares[name])
        rows.append((column, line, window, is_drawn, region, shares, counts[(column, line)]))

    undrawn = [row for row in rows if not row[3]]
    drawn_counts = [row[6] for row in rows if row[3]]
    print(f"{arguments.label}: {len(rows) - len(undrawn)} of {len(rows)} windows drawn, {len(undrawn)} not drawn; "
          f"{len(shapes)} signal wire shapes in the DEF")
    print(f"signal wire shapes a window: drawn median {statistics.median(drawn_counts):.0f} "
          f"(range {min(drawn_counts)} to {max(drawn_counts)})"
          + (f", not drawn median {statistics.median([row[6] for row in undrawn]):.0f} "
             f"(range {min(row[6] for row in undrawn)} to {max(row[6] for row in undrawn)})" if undrawn else ""))
    for region in REGIONS:
        in_region = [row for row in rows if row[4] == region]
        missed = [row for row in in_region if not row[3]]
        print(f"  {region:15s} {len(in_region):3d} windows, {len(missed):3d} not drawn")
    print("not drawn (column,line from the south-west; x, y of the window in um; region, its share "
          "and the other regions over 10%; signal wire shapes):")
    for column, line, window, _, region, shares, count in undrawn:
        area = (window[2] - window[0]) * (window[3] - window[1])
        others = ", ".join(f"{name} {100 * value / area:.0f}%" for name, value in shares.items()
                           if name != region and value > 0.1 * area)
        masters = sorted({ROLES.get(master, master) for _, master, box in macros if overlap(window, box) > 0.1 * area})
        if masters:
            others += ("; " if others else "") + "over " + ", ".join(masters)
        print(f"  {column:2d},{line:2d}  x {window[0]:6.1f} to {window[2]:6.1f}, y {window[1]:5.1f} to {window[3]:5.1f}  "
              f"{region} {100 * shares[region] / area:.0f}%{'; ' + others if others else ''}; {count} shapes")


if __name__ == "__main__":
    main()
