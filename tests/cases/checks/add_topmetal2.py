#!/usr/bin/env python3
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
LAYER, DATATYPE = 134, 0

if len(sys.argv) != 3:
    sys.exit("usage: add_topmetal2.py GDS_IN GDS_OUT")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
outline = top.bbox()
half_width = int(2.5 / layout.dbu)
strap = db.Box(outline.left, outline.center().y - half_width, outline.right, outline.center().y + half_width)
top.shapes(layout.layer(LAYER, DATATYPE)).insert(strap)
layout.write(sys.argv[2])
length = strap.width() * layout.dbu
print(f"add_topmetal2: a strap of {length:.1f} x 5 um on {LAYER}/{DATATYPE} in {top.name}")
