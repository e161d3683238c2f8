import os
import re
import sys

import klayout.db as db

# arguments come as klayout -rd NAME=VALUE
def_file = globals()["def_file"]
out_file = globals()["out_file"]
technology_file = globals()["technology"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# layer map and reader settings from the platform's technology, with the LEF files
# named by absolute path, because the technology's own paths count from the DEF's folder
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the empty cells that the DEF left
for path in gds_files:
    layout.read(path)

# every cell placed in the design needs a layout, unless it may stay empty
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0 and not allow_empty.match(name):
        empty.append(name)

# top cells brought in by the libraries but not used are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if empty or extra_tops:
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in extra_tops:
        print(f"error: more than one top cell, {name}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {out_file}, top cell {top.name}, {len(used)} cell masters placed")
