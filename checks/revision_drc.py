import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as pya

BITS = 8
ROW_HEIGHT = 3.78
CUT = 0.19
MARGIN = 12.0       # um round the revision block
TIME_LIMIT = 1800   # s for one window
EDGE = 1.0          # um, reach of the clip's own markers
NUMBER = re.compile(r"-?\d+(?:\.\d*)?")
MARKER = re.compile(r"^(polygon|box|edge|edge-pair|path): \(")
WINDOW_CELL = "revision_window"

# DRAWING LAYERS
LAYERS = {("M", 1): (8, 0), ("M", 2): (10, 0), ("M", 3): (30, 0), ("M", 4): (50, 0), ("M", 5): (67, 0),
          ("V", 1): (19, 0), ("V", 2): (29, 0), ("V", 3): (49, 0), ("V", 4): (66, 0)}
LABELS = (8, 25)
ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# Output pin of each tie and the buffer input, by their labels
PINS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO"), "drive": ("sg13g2_buf_1", "A")}


class CheckFailed(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def close(self, verdict):
        self.line(verdict)
        self.path.write_text("\n".join(self.lines) + "\n")
        return 0 if verdict == "CHECK revision_drc PASS" else 1


# CONNECTIVITY
def layer_regions(layout, cell, box):
    regions = {}
    for key, number in LAYERS.items():
        index = layout.find_layer(*number)
        if index is None:
            raise CheckFailed(f"the layout has no layer {number[0]}/{number[1]}")
        regions[key] = pya.Region(cell.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)
    return regions


def probe(layout, point):
    return pya.Region(pya.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001).to_itype(layout.dbu))


def connected(layout, shapes, point):
    """Shapes per layer joined to the Metal1 shape under the point"""
    found = {key: pya.Region() for key in shapes}
    found["M", 1] = shapes["M", 1].interacting(probe(layout, point))
    count = -1
    while count != sum(region.count() for region in found.values()):
        count = sum(region.count() for region in found.values())
        for n in range(1, 5):
            found["V", n] = shapes["V", n].interacting(found["M", n]) + shapes["V", n].interacting(found["M", n + 1])
            found["V", n].merge()
            for m in (n, n + 1):
                found["M", m] = shapes["M", m].interacting(found["V", n]) + found["M", m]
                found["M", m].merge()
    return found


def joins(layout, region, point):
    return not region.interacting(probe(layout, point)).is_empty()


def ties_reached(layout, cell, bit):
    shapes = layer_regions(layout, cell, bit["box"])
    found = connected(layout, shapes, bit["points"]["drive"])
    return [role for role in ("high", "low") if joins(layout, found["M", 1], bit["points"][role])]


# EDITS
# In the bit's own coordinates, x from its left edge and y from the bottom
# of a row of orientation N. p is the value path's via on Via(n), q the
# other tie's, a the value track and b the other tie's track.
def edits_for(p, q, a, b):
    edits = {}
    for n in range(1, 5):
        edits[f"Via{n}"] = [("V", n, "cut", pya.DBox(p[n].x - 0.1, a - 0.1, p[n].x + 0.1, a + 0.1)),
                            ("V", n, "add", pya.DBox(q[n].x - CUT / 2, a - CUT / 2, q[n].x + CUT / 2, a + CUT / 2))]
    for n in range(2, 5):
        edits[f"Metal{n}"] = [("M", n, "cut", pya.DBox(p[n].x + 0.58, a - 0.15, p[n].x + 0.80, a + 0.15)),
                              ("M", n, "add", pya.DBox(p[n - 1].x + 0.1, a - 0.105, q[n - 1].x, a + 0.105))]
    edits["Metal5"] = [("M", 5, "cut", pya.DBox(p[4].x - 0.42, a - 0.15, p[4].x - 0.2, a + 0.15)),
                       ("M", 5, "add", pya.DBox(p[4].x + 0.1, a - 0.105, q[4].x, a + 0.105))]
    edits["Metal1"] = [("M", 1, "cut", pya.DBox(p[1].x + 0.3, a - 0.15, p[1].x + 0.5, a + 0.15)),
                       ("M", 1, "add", pya.DBox(p[1].x + 0.8, min(a, b) - 0.105, p[1].x + 1.0, max(a, b) + 0.105))]
    return edits


def apply_edits(layout, cell, edits):
    """Draws the edits into the flat window and returns the shapes changed"""
    changed = 0
    for kind, n, action, box in edits:
        shapes = cell.shapes(layout.find_layer(*LAYERS[kind, n]))
        if action == "add":
            shapes.insert(box)
            changed += 1
            continue
        cut = pya.Region(box)
        touched = [shape for shape in shapes.each_overlapping(box)
                   if not shape.is_text() and not (pya.Region(shape.polygon) & cut).is_empty()]
        if not touched:
            raise CheckFailed(f"no shape of {kind}{n} under the cut at {box.to_dtype(layout.dbu)}")
        for shape in touched:
            rest = pya.Region(shape.polygon) - cut
            shapes.erase(shape)
            shapes.insert(rest)
        changed += len(touched)
    return changed


# BLOCK FROM THE LAYOUT
def find_bits(layout, def_file, code):
    text = def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckFailed(f"{def_file} has no UNITS line")
    def_dbu = 1.0 / int(units.group(1))
    places = {}
    pattern = r"^\s*- u_cfg\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low|drive) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|FS) ;"
    for bit, role, master, x, y, orient in re.findall(pattern, text, re.M):
        if master != PINS[role][0]:
            raise CheckFailed(f"bit {bit} u_{role} is a {master}")
        places[int(bit), role] = (int(x) * def_dbu, int(y) * def_dbu, orient)
    if len(places) != 3 * BITS:
        raise CheckFailed(f"{def_file} places {len(places)} revision cells, {3 * BITS} expected")

    top = layout.top_cell()
    labels = layout.find_layer(*LABELS)
    if labels is None:
        raise CheckFailed("the layout has no pin labels")

    def instance(role, x, y, orient):
        master, pin = PINS[role]
        cell = layout.cell(master)
        if cell is None:
            raise CheckFailed(f"the layout has no cell {master}")
        origin = pya.DPoint(x, y + (ROW_HEIGHT if orient == "FS" else 0.0))
        for inst in top.each_overlapping_inst(pya.DBox(x, y, x + 0.01, y + 0.01)):
            trans = inst.dcplx_trans
            if inst.cell_index == cell.cell_index() and trans.is_mirror() == (orient == "FS") \
                    and origin.distance(pya.DPoint() + trans.disp) < 1e-4:
                for shape in cell.shapes(labels).each():
                    if shape.is_text() and shape.text_string == pin:
                        return inst.dbbox(), trans * shape.dtext.position()
                raise CheckFailed(f"{master} has no label {pin}")
        raise CheckFailed(f"no {master} at ({x:.3f}, {y:.3f})")

    def last_via(found, n, local):
        centres = [local * box.center() for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in found["V", n].each())]
        if not centres:
            raise CheckFailed(f"a net of the revision block has no via on Via{n}")
        return max(centres, key=lambda point: point.x)

    bits = {}
    block = pya.DBox()
    for number in range(BITS):
        points = {}
        for role in PINS:
            box, points[role] = instance(role, *places[number, role])
            block += box
        x, y, orient = places[number, "high"]
        to_layout = pya.DCplxTrans(1.0, 0.0, orient == "FS", pya.DVector(x, y + (ROW_HEIGHT if orient == "FS" else 0.0)))
        local = to_layout.inverted()
        box = pya.DBox(x, y - 1.0, places[number, "drive"][0] + 1.92, y + ROW_HEIGHT + 1.0).to_itype(layout.dbu)
        bit = {"points": points, "box": box}
        shapes = layer_regions(layout, top, box)
        found = connected(layout, shapes, points["drive"])
        value = [role for role in ("high", "low") if joins(layout, found["M", 1], points[role])]
        if len(value) != 1:
            raise CheckFailed(f"bit {number}: the buffer input joins {len(value)} ties")
        bit["value"] = value[0]
        bit["other"] = "low" if value[0] == "high" else "high"
        if code >> number & 1:
            if value[0] != "high":
                raise CheckFailed(f"bit {number} reads 0, but code {code:#04x} sets it")
            bits[number] = bit
            continue
        opposite = connected(layout, shapes, points[bit["other"]])
        p = {n: last_via(found, n, local) for n in range(1, 5)}
        q = {n: last_via(opposite, n, local) for n in range(1, 5)}
        edits = edits_for(p, q, p[1].y, q[1].y)
        bit["edits"] = {name: [(kind, n, action, (to_layout * local_box).to_itype(layout.dbu))
                               for kind, n, action, local_box in edit] for name, edit in edits.items()}
        bits[number] = bit
    if not any("edits" in bit for bit in bits.values()):
        raise CheckFailed(f"code {code:#04x} leaves no bit to edit")
    return bits, block


# DECK RUN
def run_deck(deck, gds, run_dir):
    """Markers of the window as (rule, geometry) counts, or the reason why none"""
    shutil.rmtree(run_dir, ignore_errors=True)
    run_dir.mkdir(parents=True)
    log = run_dir / "drc.log"
    command = [sys.executable, str(deck), f"--path={gds}", f"--topcell={WINDOW_CELL}", f"--run_dir={run_dir}",
               "--no_density", "--mp=1", "--density_thr=1"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        return None, f"the deck ran past {TIME_LIMIT} s, see {log}"
    text = log.read_text(errors="replace")

    # Both decks must have finished, and the verdict must agree with the
    # exit status and the report.
    for deck_log, finished in ((f"{gds.stem}_{WINDOW_CELL}_main.log", "KLayout DRC run for tables 'main' completed"),
                               (f"{gds.stem}_{WINDOW_CELL}_sg13g2_maximal.log", "KLayout DRC run for maximum ruleSet completed")):
        path = run_dir / deck_log
        if not path.is_file() or finished not in path.read_text(errors="replace"):
            return None, f"{deck_log} does not show the deck finished, see {log}"
    clean = "No DRC violations detected" in text
    dirty = "Violations were detected" in text
    if clean == dirty or status != (1 if dirty else 0):
        return None, f"the deck ended with status {status} and no clear verdict, see {log}"
    lyrdb = run_dir / f"{gds.stem}_{WINDOW_CELL}_full.lyrdb"
    if not lyrdb.is_file():
        return None, f"no report {lyrdb}"
    markers = Counter()
    try:
        for item in ElementTree.parse(lyrdb).getroot().iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = sorted(value.text or "" for value in item.iter("value"))
            if not rule or not values or not all(MARKER.match(value) for value in values):
                return None, f"an item of {lyrdb} has no rule or no marker"
            markers[rule, tuple(values)] += 1
    except ElementTree.ParseError as error:
        return None, f"unreadable report {lyrdb}: {error}"
    listed = re.search(r"Violated rules are : \{([^}]*)\}", text)
    logged = set(re.findall(r"'([^']+)'", listed.group(1))) if listed else set()
    if logged != {rule for rule, _ in markers}:
        return None, f"the deck's log lists {sorted(logged)} and its report other rules, see {log}"
    return markers, ""


def edge_distance(values, window):
    numbers = [float(text) for value in values for text in NUMBER.findall(value.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(min(xs) - window.left, window.right - max(xs), min(ys) - window.bottom, window.top - max(ys))


def edit_spacing(bits, name, dbu):
    """Least distance between the edits of two bits on one layer, in um"""
    regions = {number: pya.Region([box for _, _, _, box in bit["edits"][name]]) for number, bit in bits.items() if "edits" in bit}
    spacing = None
    reach = int(10.0 / dbu)
    for number, region in regions.items():
        others = pya.Region()
        for other, other_region in regions.items():
            if other != number:
                others += other_region
        if not others.is_empty():
            pairs = region.separation_check(others, reach, pya.Region.Euclidian)
            distance = min((pair.distance() for pair in pairs.each()), default=reach) * dbu
            spacing = distance if spacing is None else min(spacing, distance)
    return spacing


def bit_list(numbers):
    if numbers and numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return f"{numbers[0]}-{numbers[-1]}"
    return ",".join(str(number) for number in numbers) or "none"


def main():
    if len(sys.argv) not in (5, 6):
        print("CHECK revision_drc FAIL: run as revision_drc.py GDS DEF RUN_DIR THREADS [CODE]")
        return 1
    gds, def_file, run_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    report = Report(run_dir.parent / "revision_drc.rpt")
    run_dir.mkdir(parents=True, exist_ok=True)
    report.path.unlink(missing_ok=True)
    try:
        threads = int(sys.argv[4])
        code = int(sys.argv[5], 0) if len(sys.argv) == 6 else 0
    except ValueError:
        return report.close("CHECK revision_drc FAIL: THREADS and CODE must be numbers")
    if threads < 1 or not 0 <= code < 1 << BITS:
        return report.close(f"CHECK revision_drc FAIL: {threads} threads or code {code:#x} out of range")
    for path in (gds, def_file):
        if not path.is_file():
            return report.close(f"CHECK revision_drc FAIL: no file {path}")
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not deck.is_file():
        return report.close(f"CHECK revision_drc FAIL: no DRC deck {deck}")
    start = time.time()

    try:
        layout = pya.Layout()
        layout.read(str(gds))
        bits, block = find_bits(layout, def_file, code)

        # WINDOW
        # The window is clipped from the filled layout and flattened, so
        # that the reference and every edited window give their markers in
        # the same coordinates.
        window = block.enlarged(pya.DVector(MARGIN, MARGIN)).to_itype(layout.dbu)
        clipped = layout.clip(layout.top_cell().cell_index(), window)
        reference = pya.Layout()
        reference.dbu = layout.dbu
        cell = reference.create_cell(WINDOW_CELL)
        cell.copy_tree(layout.cell(clipped))
        cell.flatten(True)
        for number, bit in bits.items():
            if ties_reached(reference, cell, bit) != [bit["value"]]:
                raise CheckFailed(f"bit {number}: the window's wiring differs from the layout's")
        windows = run_dir / "windows"
        windows.mkdir(exist_ok=True)
        jobs = {"reference": windows / "reference.gds"}
        reference.write(str(jobs["reference"]))

        # EDITED WINDOWS
        # Each layer's edit is drawn on every bit at once. Every edited bit
        # must then read the other tie, or the window shows no real edit.
        edited_bits = {}
        edited_shapes = {}
        for name in ORDER:
            edited = reference.dup()
            edited_cell = edited.cell(WINDOW_CELL)
            edited_bits[name] = sorted(number for number, bit in bits.items() if "edits" in bit)
            edited_shapes[name] = sum(apply_edits(edited, edited_cell, bits[number]["edits"][name])
                                      for number in edited_bits[name])
            for number in edited_bits[name]:
                if ties_reached(edited, edited_cell, bits[number]) != [bits[number]["other"]]:
                    raise CheckFailed(f"the {name} edit of bit {number} does not join the buffer to u_{bits[number]['other']} alone")
            jobs[name] = windows / f"{name.lower()}.gds"
            edited.write(str(jobs[name]))
    except CheckFailed as error:
        return report.close(f"CHECK revision_drc FAIL: {error}")

    # DECK RUNS
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(run_deck, deck, path, run_dir / "drc" / name): name for name, path in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                results[futures[future]] = (None, f"the run crashed: {error}")

    # TABLE
    window_um = window.to_dtype(layout.dbu)
    report.line(f"window {window_um.left:.2f} {window_um.bottom:.2f} {window_um.right:.2f} {window_um.top:.2f} um, "
                f"the block plus {MARGIN:.1f} um, clipped from {gds}")
    report.line("deck: the kit's KLayout DRC, main and extra rules; density rules left out, since they mean nothing on a window")
    if code:
        report.line(f"code {code:#04x}: bits {bit_list([n for n in range(BITS) if code >> n & 1])} are set and not edited again")
    report.line("")
    spacing = [edit_spacing(bits, name, layout.dbu) for name in ORDER]
    spacing = min((value for value in spacing if value is not None), default=None)
    if spacing is not None:
        report.line(f"the edits of two bits on one layer lie at least {spacing:.2f} um apart, and every bit is edited in the same window")
    report.line(f"{'layer':<10}{'bits':<8}{'edited shapes':>14}{'violations':>12}{'new violations':>16}")
    faults = []
    base, reason = results["reference"]
    if base is None:
        faults.append(f"reference: {reason}")
        report.line(f"{'none':<10}{'-':<8}{0:>14}{'failed':>12}{'-':>16}")
    else:
        report.line(f"{'none':<10}{'-':<8}{0:>14}{sum(base.values()):>12}{'-':>16}")
    new_markers = []
    for name in ORDER:
        markers, reason = results[name]
        if markers is None:
            faults.append(f"{name}: {reason}")
            report.line(f"{name:<10}{bit_list(edited_bits[name]):<8}{edited_shapes[name]:>14}{'failed':>12}{'-':>16}")
            continue
        new = markers - base if base is not None else Counter()
        new_count = sum(new.values()) if base is not None else "-"
        report.line(f"{name:<10}{bit_list(edited_bits[name]):<8}{edited_shapes[name]:>14}{sum(markers.values()):>12}{new_count:>16}")
        for (rule, values), count in sorted(new.items()):
            new_markers.append(f"{name} {rule} x{count}: {values[0]}")
        if new:
            faults.append(f"{name} adds {sum(new.values())} ({', '.join(sorted({rule for rule, _ in new}))})")
    report.line("")
    if base is not None:
        rules = Counter()
        for (rule, _), count in base.items():
            rules[rule] += count
        listing = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
        at_edge = sum(count for (_, values), count in base.items() if edge_distance(values, window_um) < EDGE)
        report.line(f"unedited window: {sum(base.values())} markers ({listing}), {at_edge} of them within "
                    f"{EDGE:.1f} um of the window's edge, where the clip cuts shapes; they are left to the sign-off DRC "
                    f"of the whole layout")
    for line in new_markers:
        report.line(f"new: {line}")
    report.line(f"run time {time.time() - start:.0f} s with {threads} deck runs at a time")
    if faults:
        return report.close(f"CHECK revision_drc FAIL: {'; '.join(faults)}")
    return report.close("CHECK revision_drc PASS")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHECK revision_drc FAIL: the check crashed: {error!r}")
        sys.exit(1)
