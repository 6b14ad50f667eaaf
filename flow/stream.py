import json
import sys
from pathlib import Path

import pya

DESIGN = "rxe"

# PIN AND LABEL LAYERS
# Routing layer, its pin datatype and its label datatype, as the kit's DRC
# and LVS decks read them
PIN_LAYERS = {
    "Metal1": (8, 2, 25),
    "Metal2": (10, 2, 25),
    "Metal3": (30, 2, 25),
    "Metal4": (50, 2, 25),
    "Metal5": (67, 2, 25),
    "TopMetal1": (126, 2, 25),
}


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


build = Path(globals().get("build", ""))
stage = globals().get("stage", "")
output = Path(globals().get("output", ""))
if not stage or not output.name:
    fail("run as klayout -b -r flow/stream.py -rd build=DIR -rd stage=STAGE -rd output=GDS")
kit = json.loads((build / "tech" / "layout.json").read_text())
def_file = build / stage / f"{DESIGN}.def"

# DEF WITH THE LEF VIEWS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = kit["layer_map"]
lefdef.lef_files = [kit["tech_lef"], kit["cell_lef"], *kit["macro_lefs"]]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(str(def_file), options)
top = layout.cell(DESIGN)
if top is None:
    fail(f"{def_file} has no cell {DESIGN}")

# CELL LAYOUTS
# The LEF views of the cells are cleared and the kit's GDS takes their place.
# The via cells stay as the DEF made them.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        masters.add(cell.name)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in [kit["cell_gds"], *kit["macro_gds"]]:
    layout.read(gds, options)

# Only the design's tree is kept, without the library's unused cells.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(DESIGN)
merged_top.copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.name in masters and cell.is_empty()]
if empty:
    fail(f"no layout for {len(empty)} cells, such as {empty[:5]}")

# PINS
# Every port needs its shape on the pin datatype and its name on the label
# datatype of the same metal. The reader labels each net once; a pin shape
# whose net has no label on its metal gets one at its centre.
ports = set()
added = 0
for name, (number, pin_type, label_type) in PIN_LAYERS.items():
    pins = merged.layer(number, pin_type)
    labels = merged.layer(number, label_type)
    labelled = {shape.text_string for shape in merged_top.shapes(labels).each() if shape.is_text()}
    for shape in list(merged_top.shapes(pins).each()):
        net = shape.property(1)
        if net is None:
            fail(f"pin shape {shape} on {name} has no net")
        ports.add(str(net))
        if str(net) not in labelled:
            merged_top.shapes(labels).insert(pya.Text(str(net), pya.Trans(shape.bbox().center())))
            labelled.add(str(net))
            added += 1
print(f"stream: {len(ports)} ports with pins, {added} labels added, {len(masters)} cell masters")

merged.write(str(output))
