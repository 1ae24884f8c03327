#!/usr/bin/env python3
# deliberate test bug: a 1 um square of M5 is added to the top cell of the metal-only ECO's GDS
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
layer = layout.layer(50, 0)

# First free square of a 5 um grid over the die, so that the XOR sees the whole square
size = int(round(1 / layout.dbu))
pitch = 5 * size
area = top.bbox()
free = None
for y in range(area.bottom + pitch, area.top - pitch, pitch):
    for x in range(area.left + pitch, area.right - pitch, pitch):
        square = db.Box(x, y, x + size, y + size)
        if top.begin_shapes_rec_touching(layer, square).at_end():
            free = square
            break
    if free:
        break
if free is None:
    sys.exit(f"no free square of M5 in {path}")
top.shapes(layer).insert(free)
layout.write(path)
print(f"added M5 ({free.left * layout.dbu:.3f} {free.bottom * layout.dbu:.3f}) to "
      f"({free.right * layout.dbu:.3f} {free.top * layout.dbu:.3f}) in {top.name}")
