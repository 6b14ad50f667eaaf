import os
import sys
import time

import pya

START = time.time()
USAGE = "run as klayout -b -r checks/gds_compare.py -rd base=GDS -rd new=GDS -rd layers=LAYER,... -rd map=LAYER_MAP -rd report=FILE"

# PURPOSES OF THE MAP'S LAYER TYPES
# A pair listed under several types takes the first purpose of this order,
# so that 8/0 (NET, PIN, VIA and more) reads as drawn.
PURPOSES = {"NET": "drawn", "SPNET": "drawn", "VIA": "drawn", "ALL": "drawn",
            "PIN": "pin", "LEFPIN": "pin", "FILL": "fill", "LEFOBS": "blockage"}
ORDER = ["drawn", "pin", "fill", "blockage", "label"]


class Failure(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text):
        print(text)
        self.lines.append(text)

    def close(self, verdict):
        self.line(f"run time {time.time() - START:.1f} s")
        self.line(verdict)
        if self.path:
            try:
                with open(self.path, "w") as output:
                    output.write("\n".join(self.lines) + "\n")
            except OSError as error:
                print(f"gds_compare: FAIL: cannot write the report {self.path}: {error}")
                return 1
        return 0 if verdict.startswith("gds_compare: PASS") else 1


def read_map(path):
    """Layer name and purpose of every GDS layer/datatype pair in the map"""
    names = {}
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read the layer map {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Failure(f"unparsed line {number} of the layer map {path}: {line.strip()}")
        name, kinds, layer, datatype = fields
        if name == "NAME":
            name, purpose = kinds.split("/")[0], "label"
        else:
            unknown = [kind for kind in kinds.split(",") if kind not in PURPOSES]
            if unknown:
                raise Failure(f"unparsed line {number} of the layer map {path}: layer type {','.join(unknown)}")
            purpose = min((PURPOSES[kind] for kind in kinds.split(",")), key=ORDER.index)
        key = (int(layer), int(datatype))
        if key in names and names[key][0] != name:
            raise Failure(f"line {number} of the layer map {path} gives {key[0]}/{key[1]} to {name}, "
                          f"an earlier line to {names[key][0]}")
        if key not in names or ORDER.index(purpose) < ORDER.index(names[key][1]):
            names[key] = (name, purpose)
    if not names:
        raise Failure(f"the layer map {path} lists no layer")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"no GDS {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise Failure(f"{path} holds no cell")
    return layout


# DIFFERENCES PER CELL AND LAYER
# Side 0 is the base and side 1 the new layout. Differences are kept in the
# coordinates of the cell that holds them and placed into the top cells at
# the end.
class Change:
    def __init__(self):
        self.shapes = [0, 0]
        self.texts = [0, 0]
        self.instances = [0, 0]
        self.region = [pya.Region(), pya.Region()]
        self.box = [pya.Box(), pya.Box()]


layouts = []
changes = {}
differing_instances = {}
held_layers = {}
placements = {}
only = [[], []]
current = {"cell": None, "layer": None}
events = []


def change(cell_name, key):
    return changes.setdefault((cell_name, key), Change())


def add_shape(side, cell_name, key, shape):
    entry = change(cell_name, key)
    entry.box[side] += shape.bbox()
    if isinstance(shape, pya.Text):
        entry.texts[side] += 1
        return
    entry.shapes[side] += 1
    if isinstance(shape, (pya.Polygon, pya.Box, pya.Path)):
        entry.region[side].insert(shape)


def holds(side, cell_index):
    """Layers with shapes in a cell or below it"""
    if (side, cell_index) not in held_layers:
        layout = layouts[side]
        held_layers[side, cell_index] = [index for index in layout.layer_indexes()
                                         if not layout.begin_shapes(cell_index, index).at_end()]
    return held_layers[side, cell_index]


def add_instance(side, cell_name, array):
    layout = layouts[side]
    differing_instances.setdefault((side, cell_name), []).append(array)
    for index in holds(side, array.cell_index):
        info = layout.get_info(index)
        entry = change(cell_name, (info.layer, info.datatype))
        entry.instances[side] += array.size()
        entry.box[side] += array.bbox_per_layer(layout, index)


def add_whole_cell(side, cell_name):
    """A cell of one file only differs by every shape and instance it holds"""
    only[side].append(cell_name)
    layout = layouts[side]
    cell = layout.cell(cell_name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                add_shape(side, cell.name, key, shape.text)
            elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                add_shape(side, cell.name, key, shape.polygon)
            else:
                entry = change(cell.name, key)
                entry.shapes[side] += 1
                entry.box[side] += shape.bbox()
    for inst in cell.each_inst():
        add_instance(side, cell.name, inst.cell_inst)


def placed(side, cell_name):
    """Transformations of a cell into the top cells of one side"""
    if (side, cell_name) not in placements:
        layout = layouts[side]
        cell = layout.cell(cell_name)
        found = []
        if cell is not None and cell.is_top():
            found.append(pya.ICplxTrans())
        elif cell is not None:
            for top in layout.each_top_cell():
                walk = pya.RecursiveInstanceIterator(layout, layout.cell(top))
                walk.targets = [cell.cell_index()]
                found.extend(position.trans() * position.inst_trans() for position in walk.each())
        placements[side, cell_name] = found
    return placements[side, cell_name]


class Layer:
    def __init__(self):
        self.shapes = 0
        self.texts = 0
        self.instances = 0
        self.area = 0.0
        self.box = pya.Box()
        self.cells = set()


def main(report, arguments):
    # ARGUMENTS
    missing = [name for name, value in arguments.items() if not value]
    if missing:
        raise Failure(f"no {', '.join(missing)} given, {USAGE}")
    names = read_map(arguments["map"])
    allowed = [name.strip() for name in arguments["layers"].split(",") if name.strip()]
    strangers = sorted(set(allowed) - set(name for name, purpose in names.values()))
    if not allowed:
        raise Failure(f"layers={arguments['layers']} names no layer")
    if strangers:
        raise Failure(f"layers={arguments['layers']} names {', '.join(strangers)}, which the layer map lacks")
    layouts.extend([read_layout(arguments["base"]), read_layout(arguments["new"])])
    for layout, label in zip(layouts, ("base", "new")):
        report.line(f"{label:<4} {arguments[label]}: {layout.cells()} cells, "
                    f"top {', '.join(cell.name for cell in layout.top_cells())}")
    report.line(f"allowed to differ: {', '.join(allowed)}")
    report.line(f"read in {time.time() - START:.1f} s")
    if layouts[0].dbu != layouts[1].dbu:
        raise Failure(f"database units {layouts[0].dbu} and {layouts[1].dbu} um")
    dbu = layouts[0].dbu

    # LAYOUT DIFF
    # Cells are matched by name and each pair is compared once, by its own
    # shapes and instances, so an identical cell costs no flat comparison.
    # Arrays are compared element by element, boxes and paths as polygons.
    # The handlers keep copies and touch no layout, because a layout query
    # from inside the comparison crashes KLayout 0.30.
    diff = pya.LayoutDiff()
    diff.on_begin_cell = lambda cell_a, cell_b: current.update(cell=cell_a.name)
    diff.on_begin_layer = lambda info, index_a, index_b: current.update(layer=(info.layer, info.datatype))
    diff.on_cell_in_a_only = lambda cell: events.append((add_whole_cell, 0, cell.name))
    diff.on_cell_in_b_only = lambda cell: events.append((add_whole_cell, 1, cell.name))
    for side, suffix in ((0, "a"), (1, "b")):
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_{suffix}_only", lambda shape, property_id, side=side:
                    events.append((add_shape, side, current["cell"], current["layer"], shape.dup())))
        setattr(diff, f"on_instance_in_{suffix}_only", lambda array, property_id, side=side:
                events.append((add_instance, side, current["cell"], array.dup())))
    flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.DontSummarizeMissingLayers | pya.LayoutDiff.FlattenArrayInsts
             | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons | pya.LayoutDiff.NoLayerNames)
    identical = diff.compare(layouts[0], layouts[1], flags, 0)
    for handler, *details in events:
        handler(*details)
    report.line(f"compared in {time.time() - START:.1f} s")
    if not identical and not changes and not only[0] and not only[1]:
        raise Failure("the layouts differ in a way this check cannot assign to a layer")
    for side, label in ((0, "base"), (1, "new")):
        if only[side]:
            report.line(f"cells in the {label} only: {', '.join(sorted(only[side]))}")

    # PLACEMENTS
    # They are found before the scratch cells below are made, because those
    # are top cells too.
    for cell_name, key in changes:
        placed(0, cell_name)
        placed(1, cell_name)

    # FLAT DIFFERING INSTANCES
    for (side, cell_name), arrays in differing_instances.items():
        layout = layouts[side]
        scratch = layout.create_cell(f"gds_compare_scratch_{side}")
        for array in arrays:
            scratch.insert(array)
        for index in set(index for array in arrays for index in holds(side, array.cell_index)):
            region = pya.Region(layout.begin_shapes(scratch.cell_index(), index))
            info = layout.get_info(index)
            change(cell_name, (info.layer, info.datatype)).region[side].insert(region)
        layout.delete_cell(scratch.cell_index())

    # PER LAYER TOTALS
    layers = {}
    for (cell_name, key), entry in changes.items():
        total = layers.setdefault(key, Layer())
        total.cells.add(cell_name)
        count = max(len(placed(0, cell_name)), len(placed(1, cell_name)), 1)
        for side in (0, 1):
            where = placed(side, cell_name) or [pya.ICplxTrans()]
            total.shapes += entry.shapes[side] * len(where)
            total.texts += entry.texts[side] * len(where)
            total.instances += entry.instances[side] * len(where)
            if not entry.box[side].empty():
                for trans in where:
                    total.box += trans * entry.box[side]
        total.area += (entry.region[0] ^ entry.region[1]).area() * count * dbu * dbu

    # MASKS
    # Two files can hold the same mask in different shapes: a wire drawn as two
    # overlapping pieces, or a via cell whose Metal1 pad lies inside a pin.
    # Round every difference of a top cell the merged layer of both files is
    # compared, flat, and a layer whose merged XOR is empty there is the same
    # mask. A difference inside any other cell always counts.
    tops = set(cell.name for layout in layouts for cell in layout.top_cells())
    margin = int(round(1.0 / dbu))
    for key, total in layers.items():
        total.mask_area = 0.0
        total.same_mask = False
        if total.cells - tops or total.texts:
            total.mask_area = None
            continue
        windows = pya.Region()
        for cell_name in total.cells:
            entry = changes[(cell_name, key)]
            windows += (entry.region[0] + entry.region[1]).sized(margin)
        windows.merge()
        if windows.is_empty() and (total.shapes or total.instances):
            total.mask_area = None
            continue
        for window in windows.each():
            box = window.bbox()
            flat = []
            for layout in layouts:
                index = layout.find_layer(*key)
                region = pya.Region()
                if index is not None:
                    for top in layout.top_cells():
                        region += pya.Region(top.begin_shapes_rec_overlapping(index, box))
                flat.append((region & pya.Region(window)).merged())
            total.mask_area += (flat[0] ^ flat[1]).area() * dbu * dbu
        total.same_mask = total.mask_area == 0.0

    # VERDICT PER PAIR
    pairs = set((info.layer, info.datatype) for layout in layouts for info in layout.layer_infos())
    outside = []
    width = max(len(f"{name} {purpose}") for name, purpose in names.values())
    for key in sorted(pairs):
        name = f"{names[key][0]} {names[key][1]}" if key in names else "(not in the layer map)"
        number = f"{key[0]}/{key[1]}"
        if key not in layers:
            report.line(f"{name:<{width}}  {number:<7}  equal")
            continue
        total = layers[key]
        permitted = key in names and names[key][0] in allowed
        if total.same_mask:
            report.line(f"{name:<{width}}  {number:<7}  same mask: {total.shapes} shapes and {total.instances} "
                        f"instances drawn otherwise, merged XOR empty")
            continue
        if not permitted:
            outside.append(f"{name} {number}" if key in names else number)
        box = total.box.to_dtype(dbu)
        cells = sorted(total.cells)
        report.line(f"{name:<{width}}  {number:<7}  differs, {'allowed' if permitted else 'NOT ALLOWED'}: "
                    f"{total.shapes} shapes, {total.texts} texts, {total.instances} instances, "
                    f"xor area {total.area:.4f} um2, "
                    f"mask xor {'not measured' if total.mask_area is None else f'{total.mask_area:.4f} um2'}, "
                    f"box ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um, "
                    f"cells {', '.join(cells[:5])}{' and more' if len(cells) > 5 else ''}")
    same = sum(1 for total in layers.values() if total.same_mask)
    differing = len(layers) - same
    report.line(f"{len(pairs)} layer/datatype pairs: {len(pairs) - len(layers)} equal, {same} the same mask drawn "
                f"otherwise, {differing - len(outside)} differing on allowed layers, {len(outside)} differing elsewhere")
    if outside:
        return f"gds_compare: FAIL: differences outside {','.join(allowed)} on {', '.join(outside)}"
    return f"gds_compare: PASS: {differing} pairs differ, all on {','.join(allowed)}"


arguments = {name: globals().get(name) for name in ("base", "new", "layers", "map", "report")}
report = Report(arguments["report"])
try:
    verdict = main(report, arguments)
except Failure as error:
    verdict = f"gds_compare: FAIL: {error}"
except Exception as error:
    verdict = f"gds_compare: FAIL: the check stopped: {type(error).__name__}: {error}"
sys.exit(report.close(verdict))
