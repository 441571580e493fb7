"""Copy a GDS without its time stamps, so that the same layout always
gives the same bytes."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
