import re
import sys
from pathlib import Path

import pya

BITS = 8
ROW_HEIGHT = 3.78
CUT = 0.19

# DRAWING LAYERS
METALS = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}
VIAS = {1: (19, 0), 2: (29, 0), 3: (49, 0), 4: (66, 0)}
LABELS = (8, 25)

# Output pin of each tie and the buffer input, by their labels
PINS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO"), "drive": ("sg13g2_buf_1", "A")}


def fail(message):
    print(f"revision_edits: {message}")
    sys.exit(1)


gds = Path(globals().get("gds", ""))
def_file = Path(globals().get("def", ""))
if not gds.is_file() or not def_file.is_file():
    fail("run as klayout -b -r checks/revision_edits.py -rd gds=GDS -rd def=DEF")

# A bit set in code must read 1 from u_high, and its edits are not tried,
# since each edit is drawn on the unedited wiring of its bit.
try:
    code = int(str(globals().get("code", "0")), 0)
except ValueError:
    fail(f"code {globals().get('code')} is not a number")
if not 0 <= code < 1 << BITS:
    fail(f"code {code:#x} does not fit {BITS} bits")
required = [bit for bit in range(BITS) if not code >> bit & 1]

# CELL PLACES FROM THE DEF
text = def_file.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{def_file} has no UNITS line")
def_dbu = 1.0 / int(units.group(1))
places = {}
pattern = r"^\s*- u_cfg\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low|drive) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|FS) ;"
for bit, role, master, x, y, orient in re.findall(pattern, text, re.M):
    if master != PINS[role][0]:
        fail(f"bit {bit} u_{role} is a {master}")
    places[int(bit), role] = (int(x) * def_dbu, int(y) * def_dbu, orient)
if len(places) != 3 * BITS:
    fail(f"{def_file} places {len(places)} revision cells, {3 * BITS} expected")

layout = pya.Layout()
layout.read(str(gds))
top = layout.top_cell()
layer = {("M", n): layout.find_layer(*number) for n, number in METALS.items()}
layer.update({("V", n): layout.find_layer(*number) for n, number in VIAS.items()})
if any(index is None for index in layer.values()):
    fail(f"{gds} lacks a layer of Metal1 to Metal5 or Via1 to Via4")


def pin_point(role, x, y, orient):
    """The label of the cell's pin, where the cell stands in the layout"""
    master, pin = PINS[role]
    cell = layout.cell(master)
    labels = layout.find_layer(*LABELS)
    if cell is None or labels is None:
        fail(f"no layout or labels of {master}")
    origin = pya.DPoint(x, y + (ROW_HEIGHT if orient == "FS" else 0.0))
    for inst in top.each_overlapping_inst(pya.DBox(x, y, x + 0.01, y + 0.01)):
        trans = inst.dcplx_trans
        if inst.cell_index == cell.cell_index() and trans.is_mirror() == (orient == "FS") and origin.distance(pya.DPoint() + trans.disp) < 1e-4:
            for shape in cell.shapes(labels).each():
                if shape.is_text() and shape.text_string == pin:
                    return trans * shape.dtext.position()
            fail(f"{master} has no label {pin}")
    fail(f"no {master} at ({x:.3f}, {y:.3f})")


def connected(shapes, point):
    """Shapes per layer joined to the Metal1 shape under the point"""
    probe = pya.Region(pya.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001).to_itype(layout.dbu))
    found = {key: pya.Region() for key in shapes}
    found["M", 1] = shapes["M", 1].interacting(probe)
    count = -1
    while count != sum(region.count() for region in found.values()):
        count = sum(region.count() for region in found.values())
        for n in VIAS:
            found["V", n] = shapes["V", n].interacting(found["M", n]) + shapes["V", n].interacting(found["M", n + 1])
            found["V", n].merge()
            found["M", n] = shapes["M", n].interacting(found["V", n]) + found["M", n]
            found["M", n + 1] = shapes["M", n + 1].interacting(found["V", n]) + found["M", n + 1]
            found["M", n].merge()
            found["M", n + 1].merge()
    return found


def joins(region, point):
    probe = pya.Region(pya.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001).to_itype(layout.dbu))
    return not region.interacting(probe).is_empty()


def last_via(found, n, local):
    """Local centre of the via on Via(n) nearest the buffer, of a net"""
    centres = [local * box.center() for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in found["V", n].each())]
    if not centres:
        fail(f"a net has no via on Via{n}")
    return max(centres, key=lambda point: point.x)


# EDITS
# Each edit changes one layer of one bit, in the bit's own coordinates: x from
# its left edge and y from the bottom of a row of orientation N. A metal edit
# cuts the value jumper upstream of its last via and bridges its far end to
# the other tie's finger or stub; a via edit moves the value via onto the
# other tie's finger. p is the value via on Via(n) and q the other tie's.
def edits_for(p, q, a, b):
    edits = {}
    for n in range(1, 5):
        move = pya.DBox(q[n].x - CUT / 2, a - CUT / 2, q[n].x + CUT / 2, a + CUT / 2)
        edits[f"Via{n}"] = [("V", n, "cut", pya.DBox(p[n].x - 0.1, a - 0.1, p[n].x + 0.1, a + 0.1)), ("V", n, "add", move)]
    for n in range(2, 5):
        start = p[n].x
        edits[f"Metal{n}"] = [
            ("M", n, "cut", pya.DBox(start + 0.58, a - 0.15, start + 0.80, a + 0.15)),
            ("M", n, "add", pya.DBox(p[n - 1].x + 0.1, a - 0.105, q[n - 1].x, a + 0.105)),
        ]
    edits["Metal5"] = [
        ("M", 5, "cut", pya.DBox(p[4].x - 0.42, a - 0.15, p[4].x - 0.2, a + 0.15)),
        ("M", 5, "add", pya.DBox(p[4].x + 0.1, a - 0.105, q[4].x, a + 0.105)),
    ]
    edits["Metal1"] = [
        ("M", 1, "cut", pya.DBox(p[1].x + 0.3, a - 0.15, p[1].x + 0.5, a + 0.15)),
        ("M", 1, "add", pya.DBox(p[1].x + 0.8, min(a, b) - 0.105, p[1].x + 1.0, max(a, b) + 0.105)),
    ]
    return edits


order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
flipped = {name: [] for name in order}
for bit in range(BITS):
    points = {role: pin_point(role, *places[bit, role]) for role in PINS}
    x, y, orient = places[bit, "high"]
    to_layout = pya.DCplxTrans(1.0, 0.0, orient == "FS", pya.DVector(x, y + (ROW_HEIGHT if orient == "FS" else 0.0)))
    local = to_layout.inverted()
    right = places[bit, "drive"][0] + 1.92
    window = pya.DBox(x, y - 1.0, right, y + ROW_HEIGHT + 1.0).to_itype(layout.dbu)
    shapes = {key: pya.Region(top.begin_shapes_rec_overlapping(index, window)) & pya.Region(window) for key, index in layer.items()}

    # UNEDITED LAYOUT
    found = connected(shapes, points["drive"])
    value = [role for role in ("high", "low") if joins(found["M", 1], points[role])]
    if len(value) != 1:
        fail(f"bit {bit}: the buffer input joins {len(value)} ties")
    value = value[0]
    other = "low" if value == "high" else "high"
    if bit not in required:
        print(f"revision_edits: bit {bit} reads {1 if value == 'high' else 0} from u_{value}")
        if value != "high":
            fail(f"bit {bit} reads 0, but code {code:#04x} sets it")
        continue
    opposite = connected(shapes, points[other])
    p = {n: last_via(found, n, local) for n in VIAS}
    q = {n: last_via(opposite, n, local) for n in VIAS}
    a = p[1].y
    b = q[1].y
    print(f"revision_edits: bit {bit} reads {1 if value == 'high' else 0} from u_{value}")

    # ONE LAYER AT A TIME
    for name, edit in edits_for(p, q, a, b).items():
        edited = dict(shapes)
        for kind, n, action, box in edit:
            region = pya.Region((to_layout * box).to_itype(layout.dbu))
            edited[kind, n] = edited[kind, n] - region if action == "cut" else edited[kind, n] + region
        result = connected(edited, points["drive"])
        if joins(result["M", 1], points[other]) and not joins(result["M", 1], points[value]):
            flipped[name].append(bit)

failed = False
for name in order:
    bits = flipped[name]
    status = "flips" if len(bits) == len(required) else "FAILS"
    print(f"revision_edits: {name:7s} {status} {len(bits)} of {len(required)} bits")
    failed = failed or len(bits) != len(required)
if failed:
    fail("an edit of one layer leaves a bit unchanged")
if code:
    print(f"revision_edits: code {code:#04x} read, and every other bit flips with an edit of any one layer")
else:
    print("revision_edits: every bit flips with an edit of any one layer")
