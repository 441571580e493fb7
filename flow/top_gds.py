"""The top's own layout from the merged GDS: each partition becomes a
reference to a structure that its own GDS defines."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
partitions = sys.argv[3:]
layout = db.Layout()
layout.read(source)
for name in partitions:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"FAIL top GDS: {source} holds no cell {name}")
    cell.prune_subcells()
    cell.clear()
    cell.ghost_cell = True
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
