import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

DESIGN = "rxe"
OUTLINE = (189, 4)     # die and cell outlines, as the DEF reader writes them
MACRO_AREA = (1000, 0) # scratch layer, never written to the result
METAL1 = (8, 0)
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
# - every fill has an origin on the 5 nm grid: the die's corner, a rail gap
#   for the Metal1 bars, half a fill step off the corner, or one that the
#   kit's fill chooses for a free area and the grid check confirms. With the
#   kit's steps on the grid too, every fill shape then lands on the grid.
#
# The metal fill runs twice. The first run lays Metal1 fill as bars of the
# kit's fill width, as tall as the gap between two cell rails and stepped by
# the row height. Filler cells take 41 % of the die and hold only their
# rails, and the kit's 1 um squares on their 1.42 um step fit one row of
# squares into each 2.5 um gap, which left Metal1 at 33.7 %. A bar's
# footprint is the bar alone, since the default footprint of a whole step
# never fits between the rails.
#
# The second run places the kit's fill again on a lattice shifted by half
# the small fill's step, into gaps between wires that the first lattice
# missed, mostly in the dense logic where Metal2 and Metal3 were below 25 %
# in one window. It reads the first run's fill, from which the kit's script
# keeps its fill distance. A third run lets the kit's fill choose an origin
# for each free area of its own (multi_origin): with the spares among the
# logic, one 800 um window of Metal2 in the centre came to 24.75 % after the
# first two runs (run-9), 24.85 % with two more lattices shifted across and
# up alone, and 25.45 % with this run. The origins that it chooses land on
# the 5 nm grid, as the grid check confirms.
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


def metal_script(origin, row=None):
    text = kit_script(kit["fill_metal"])
    text = substitute(r"^(\s*M[1-4]Fil = )EdgeSeal\.holes", r"\1(fill_area - macro_area)", text, 4, "Metal1 to Metal4 area")
    text = substitute(r"^(\s*M5Fil = )EdgeSeal\.holes", r"\1fill_area", text, 1, "Metal5 area")
    text = substitute(r"('distance_m[1-5]' => )[0-9.]+", rf"\g<1>{FILL_DISTANCE}", text, 5, "metal fill distances")
    metal1_origin = origin
    if row:
        text = substitute(r"^(\s*height_m1_s = ).*$", rf"\g<1>{row['gap']}", text, 1, "Metal1 fill height")
        text = substitute(r"^(\s*(width|height)_m1_m = ).*$", r"\1\2_m1_s", text, 2, "Metal1 large fill")
        text = substitute(r"vstep\(height_m1_([sm]) \+ distance_m1_\1\)", rf"vstep({row['pitch']})", text, 2, "Metal1 fill row step")
        text = substitute(r"^(\s*pattern_m1_([sm]) = .*\(0\.0, 0\.0, width_m1_\2, height_m1_\2\)\))[ \t]*$",
                          r"\1.dim(width_m1_\2, height_m1_\2)", text, 2, "Metal1 fill footprint")
        metal1_origin = (origin[0], row["gap_bottom"])
    for layer in range(1, 6):
        if origin is None:
            text = substitute(rf"(\.fill(?:_with_left)?\(pattern_m{layer}_.*)\)[ \t]*$", r"\1, multi_origin)", text, 2, f"Metal{layer} fill origin")
            continue
        x, y = metal1_origin if layer == 1 else origin
        text = substitute(rf"(\.fill(?:_with_left)?\(pattern_m{layer}_.*)\)[ \t]*$", rf"\1, origin({x}, {y}))", text, 2, f"Metal{layer} fill origin")
    return text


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

# CELL ROWS
# Row grid and the gap between the Metal1 rails, taken from the placed
# cells' boundaries and rails, less the fill distance on each side. Where a
# cell's own Metal1 joins a rail, the rail looks wider, so the thinnest one
# counts, which the filler cells show.
grid = round(kit["grid"] / layout.dbu)
metal1 = layout.layer(*METAL1)
rails = {}
for cell in layout.each_cell():
    boundary = [shape.bbox() for shape in cell.shapes(outline).each()]
    if cell.cell_index() == top.cell_index() or len(boundary) != 1:
        continue
    box = boundary[0]
    full_width = [shape.bbox() for shape in cell.shapes(metal1).each()
                  if shape.bbox().left <= box.left and shape.bbox().right >= box.right]
    below = [rail.top - box.bottom for rail in full_width if rail.bottom < box.bottom < rail.top]
    above = [box.top - rail.bottom for rail in full_width if rail.bottom < box.top < rail.top]
    if len(below) == 1 and len(above) == 1:
        rails[cell.cell_index()] = (box, below[0], above[0])
rows = set()
gaps = set()
for instance in top.each_inst():
    if instance.cell_index in rails:
        box, below, above = rails[instance.cell_index]
        rows.add((box.height(), box.transformed(instance.cplx_trans).bottom % box.height()))
        gaps.add((below, above))
if len(rows) != 1 or not gaps:
    fail(f"no single row grid in {DESIGN}: rows {sorted(rows)}")
(pitch, row_origin), = rows
rail = max(min(below for below, _ in gaps), min(above for _, above in gaps))
distance = round(FILL_DISTANCE / layout.dbu)
gap_bottom = row_origin + rail + distance
gap = pitch - 2 * (rail + distance)
row = {"pitch": round(pitch * layout.dbu, 3), "gap_bottom": round(gap_bottom * layout.dbu, 3), "gap": round(gap * layout.dbu, 3)}
if pitch % grid or gap_bottom % grid or gap % grid:
    fail(f"Metal1 fill rows off the manufacturing grid: {row}")
small_width = float(re.search(r"^\s*width_m1_s = ([0-9.]+)", kit_script(kit["fill_metal"]), re.M).group(1))
half_step = round((small_width + FILL_DISTANCE) / 2, 3)
if round(half_step / layout.dbu) % grid:
    fail(f"half fill step {half_step} um is off the manufacturing grid")
print(f"fill: Metal1 fill rows every {row['pitch']} um, {row['gap']} um tall from y = {row['gap_bottom']} um")

# RUN
# Each kit script runs on the design with the fill made so far, since the
# scripts define the same layer names and keep away from earlier fill.
def run_fill(script, name):
    fill_input = work / "fill_input.gds"
    layout.write(str(fill_input))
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
    fill_input.unlink()
    merge(fill_gds, name)


# MERGE
# Fill shapes go flat into the design's top cell, so that the result holds
# no cell that the database lacks.
counts = {}


def merge(fill_gds, name):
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
        counts[(name, f"{info.layer}/{info.datatype}")] = count
    fill_gds.unlink()


run_fill(metal_script((0.0, 0.0), row), "metal")
run_fill(metal_script((half_step, half_step)), "metal_shifted")
run_fill(metal_script(None), "metal_multi")
run_fill(top_metal, "top_metal")
top.shapes(macro_area).clear()
if not counts:
    fail("the fill script made no fill")
for (name, layer), count in sorted(counts.items(), key=lambda item: item[0][1]):
    print(f"fill: {count} shapes on {layer} by the {name.replace('_', ' ')} fill")

layout.write(str(output))
