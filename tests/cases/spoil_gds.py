"""Copy of a GDS with one M8 shape added."""

import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(target)
print(f"spoiled: one M8 box added to {top.name}")
