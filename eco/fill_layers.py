import sys
from pathlib import Path

import pya

# The ECO's fill: the flow's fill run on the ECO's layout is kept on the
# changed metal layers alone, and every other fill layer is the release's.


def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


filled = Path(globals().get("filled", ""))
base = Path(globals().get("base", ""))
output = Path(globals().get("output", ""))
kept = globals().get("layers", "").split()
if not filled.is_file() or not base.is_file() or not output.name or not kept:
    fail("run as klayout -b -r eco/fill_layers.py -rd filled=GDS -rd base=GDS -rd layers='L/22 ...' -rd output=GDS")
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(str(filled))
released = pya.Layout()
released.read(str(base))
top = layout.top_cell()
released_top = released.top_cell()
if top.name != released_top.name:
    fail(f"top cells {top.name} and {released_top.name} differ")

fill_layers = set()
for source in (layout, released):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype == FILL_DATATYPE:
            fill_layers.add(f"{info.layer}/{info.datatype}")
unknown = [layer for layer in kept if layer not in fill_layers]
if unknown:
    fail(f"no fill on {', '.join(unknown)}")

for name in sorted(fill_layers, key=lambda text: int(text.split("/")[0])):
    number, datatype = map(int, name.split("/"))
    if name in kept:
        count = top.shapes(layout.layer(number, datatype)).size()
        print(f"fill: {name} laid again, {count} shapes")
        continue
    shapes = top.shapes(layout.layer(number, datatype))
    shapes.clear()
    source = released_top.shapes(released.layer(number, datatype))
    shapes.insert(source)
    print(f"fill: {name} kept from the release, {shapes.size()} shapes")

layout.write(str(output))
