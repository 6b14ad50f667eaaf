import json
import sys
from collections import Counter
from pathlib import Path

import pya

# Every vertex of every shape in the design's top cell (wires, vias' places,
# pins, labels and fill) and every placement of a cell there must sit on the
# manufacturing grid. Placements are also held to quarter turns, so that no
# grid point leaves the grid when placed. The insides of the kit's cells are
# the kit's and are not checked: some of its SRAM pin and label shapes are
# off the grid.


def fail(message):
    print(f"grid: {message}")
    sys.exit(1)


DESIGN = "rxe"

gds = Path(globals().get("input", ""))
kit = Path(globals().get("build", "")) / "tech" / "layout.json"
if not gds.is_file() or not kit.is_file():
    fail("run as klayout -b -r flow/grid_check.py -rd build=DIR -rd input=GDS")
grid_um = json.loads(kit.read_text())["grid"]

layout = pya.Layout()
layout.read(str(gds))
grid = round(grid_um / layout.dbu)
if grid < 1 or abs(grid * layout.dbu - grid_um) > 1e-9:
    fail(f"grid {grid_um} um is no multiple of the database unit {layout.dbu} um")


def off_grid(points):
    return sum(1 for point in points if point.x % grid or point.y % grid)


def shape_points(shape):
    if shape.is_box():
        box = shape.box
        return [box.p1, box.p2]
    if shape.is_path():
        return list(shape.path.polygon().each_point_hull())
    if shape.is_text():
        return [shape.text.trans.disp]
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points.extend(polygon.each_point_hole(hole))
        return points
    return []


top = layout.cell(DESIGN)
if top is None:
    fail(f"{gds} has no cell {DESIGN}")

faults = Counter()
shapes = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        shapes += 1
        count = off_grid(shape_points(shape))
        if count:
            info = layout.get_info(index)
            faults[f"layer {info.layer}/{info.datatype}"] += count
placements = 0
for instance in top.each_inst():
    placements += 1
    array = instance.cell_inst
    displacements = [array.trans.disp]
    if array.is_regular_array():
        displacements += [array.a, array.b]
    if off_grid(displacements) or (array.is_complex() and array.cplx_trans.angle % 90):
        faults[f"placement of {instance.cell.name}"] += 1

print(f"grid: {shapes} shapes and {placements} placements in {DESIGN} checked against {grid_um} um")
if faults:
    for where, count in faults.most_common(20):
        print(f"grid: {count} off-grid points in {where}")
    fail(f"{sum(faults.values())} off-grid points in {gds}")
print("grid: every shape and placement is on the grid")
