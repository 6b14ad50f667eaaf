import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

DESIGN = "rxe"
OUTLINE = (189, 4)     # die outline, as the DEF reader writes it
MACRO_AREA = (1000, 0) # scratch layer, never written to the result
FILL_DISTANCE = 0.42   # um between metal fill shapes, the rule minimum


def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


build = Path(globals().get("build", ""))
source_gds = Path(globals().get("input", ""))
output = Path(globals().get("output", ""))
if not source_gds.name or not output.name:
    fail("run as klayout -b -r flow/fill.py -rd build=DIR -rd input=GDS -rd output=GDS")
kit = json.loads((build / "tech" / "layout.json").read_text())
work = output.parent


# KIT FILL SCRIPTS
# The kit's metal and top-metal fill macros run as they are, with these
# changes, each of which must apply:
# - the metal fill's distances, which the kit's script offers as settings,
#   are set to their rule minimum (M1Fil.b to M5Fil.b). With the defaults the
#   block reached only 23 to 27 % on Metal1 to Metal5 against the 35 % that
#   the density rules ask;
# - the fill area is the die outline in place of the seal ring's inside, and
#   Metal1 to Metal4 stay out of the SRAMs, whose views block those layers;
# - TopMetal2 is the chip's, so its fill is left out;
# - every fill has a fixed origin at the die's corner. With the kit's steps on
#   the 5 nm grid, every fill shape then lands on the grid.
def kit_script(path):
    text = ElementTree.parse(path).getroot().findtext("text")
    if not text:
        fail(f"no script in {path}")
    return text


def substitute(pattern, replacement, text, expected, what):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != expected:
        fail(f"{what}: {count} changes in the kit's fill script, {expected} expected")
    return text


metal = kit_script(kit["fill_metal"])
metal = substitute(r"^(\s*M[1-4]Fil = )EdgeSeal\.holes", r"\1(fill_area - macro_area)", metal, 4, "Metal1 to Metal4 area")
metal = substitute(r"^(\s*M5Fil = )EdgeSeal\.holes", r"\1fill_area", metal, 1, "Metal5 area")
metal = substitute(r"(\.fill(?:_with_left)?\(.*)\)[ \t]*$", r"\1, origin(0.0, 0.0))", metal, 10, "metal fill origin")
metal = substitute(r"('distance_m[1-5]' => )[0-9.]+", rf"\g<1>{FILL_DISTANCE}", metal, 5, "metal fill distances")

top_metal = kit_script(kit["fill_top_metal"])
top_metal = substitute(r"^.*(TM2|tm2).*\n", "", top_metal, 7, "TopMetal2 fill")
top_metal = substitute(r"EdgeSeal\.holes", "fill_area", top_metal, 1, "TopMetal1 area")
top_metal = substitute(r"(\.fill\(.*)\)[ \t]*$", r"\1, origin(0.0, 0.0))", top_metal, 1, "top metal fill origin")

# FILL AREA
layout = pya.Layout()
layout.read(str(source_gds))
top = layout.cell(DESIGN)
if top is None:
    fail(f"{source_gds} has no cell {DESIGN}")
outline = layout.layer(*OUTLINE)
if top.shapes(outline).is_empty():
    fail(f"{source_gds} has no die outline on {OUTLINE}")
macro_area = layout.layer(*MACRO_AREA)
macros = 0
for instance in top.each_inst():
    if instance.cell.name in [Path(gds).stem for gds in kit["macro_gds"]]:
        top.shapes(macro_area).insert(instance.bbox())
        macros += 1
if not macros:
    fail("no SRAM found")
fill_input = work / "fill_input.gds"
layout.write(str(fill_input))
top.shapes(macro_area).clear()

# RUN
# The two kit scripts run one after the other, each on its own source, since
# both define the same layer names.
def run_fill(script, name):
    fill_gds = work / f"fill_{name}.gds"
    header = f'''
source("{fill_input}", "{DESIGN}")
target("{fill_gds}", "{DESIGN}")
fill_area = input({OUTLINE[0]}, {OUTLINE[1]})
macro_area = input({MACRO_AREA[0]}, {MACRO_AREA[1]})
'''
    macro = pya.Macro()
    macro.interpreter = pya.Macro.DSLInterpreter
    macro.dsl_interpreter = "drc-dsl"
    macro.text = header + script
    if macro.run() != 0:
        fail(f"the kit's {name} fill failed")
    return fill_gds


fill_files = [run_fill(metal, "metal"), run_fill(top_metal, "top_metal")]
fill_input.unlink()

# MERGE
# Fill shapes go flat into the design's top cell, so that the result holds
# no cell that the database lacks.
counts = {}
for fill_gds in fill_files:
    fill = pya.Layout()
    fill.read(str(fill_gds))
    fill_top = fill.cell(DESIGN)
    for index in fill.layer_indexes():
        info = fill.get_info(index)
        shapes = top.shapes(layout.layer(info.layer, info.datatype))
        iterator = fill_top.begin_shapes_rec(index)
        count = 0
        while not iterator.at_end():
            shapes.insert(iterator.shape().polygon.transformed(iterator.trans()))
            count += 1
            iterator.next()
        counts[f"{info.layer}/{info.datatype}"] = count
    fill_gds.unlink()
if not counts:
    fail("the fill script made no fill")
for name, count in sorted(counts.items()):
    print(f"fill: {count} shapes on {name}")

layout.write(str(output))
