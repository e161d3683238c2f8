# deliberate bad input for scripts/drc_windows.py: a window file whose shapes lie equally in two
# windows of the grid, so that no window can be told
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lrc_updater")
metal = layout.layer(19, 0)
for index in range(100):
    top.shapes(metal).insert(db.DBox(1.0 + 0.05 * index, 1.0, 1.02 + 0.05 * index, 2.0))
    top.shapes(metal).insert(db.DBox(21.0 + 0.05 * index, 1.0, 21.02 + 0.05 * index, 2.0))
layout.write(sys.argv[1])
