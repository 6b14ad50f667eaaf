# Writes a copy of GDS to OUTPUT with one Metal4 shape of the top cell moved
# by 0.1 um and one Metal3 fill square added. The GDS comparison must then
# fail with layers=Metal3 and pass with layers=Metal3,Metal4:
#   klayout -b -r tests/cases/gds_moved_shape.py -rd input=GDS -rd output=OUTPUT
import os
import sys

import pya

source = globals().get("input")
output = globals().get("output")
if not isinstance(source, str) or not output or not os.path.isfile(source):
    print("gds_moved_shape: run as klayout -b -r tests/cases/gds_moved_shape.py -rd input=GDS -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
metal3_fill = layout.layer(30, 22)
metal4 = layout.layer(50, 0)
step = round(0.1 / layout.dbu)

# Lowest left Metal4 shape, so that the same shape moves on every run
shapes = sorted(top.shapes(metal4).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
if not shapes:
    print(f"gds_moved_shape: the top cell of {source} holds no Metal4 shape")
    sys.exit(1)
moved = shapes[0]
before = moved.dbbox()
moved.transform(pya.Trans(step, 0))

# A 1 um fill square 1 um inside the lower left corner of the block
corner = top.dbbox().p1
square = pya.DBox(corner.x + 1.0, corner.y + 1.0, corner.x + 2.0, corner.y + 2.0)
top.shapes(metal3_fill).insert(square)

layout.write(output)
print(f"gds_moved_shape: Metal4 shape at {before} moved by 0.1 um in x, Metal3 fill square {square} added, in {output}")
