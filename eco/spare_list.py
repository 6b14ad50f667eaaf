"""The spare list of the ECO's layout, with the spares that it uses marked

usage: spare_list.py FINAL.def SPARES.txt OUTPUT.csv
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_list: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail(__doc__.strip().splitlines()[2])
def_path, used_path, output = sys.argv[1:]
text = Path(def_path).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{def_path} has no UNITS line")
scale = int(units.group(1))
used = {}
for line in Path(used_path).read_text().splitlines():
    match = re.match(r"^\s+(\S+)\s+(\S+)\s+(spare_\S+)\s", line)
    if match:
        used[match.group(3)] = match.group(1)
if not used:
    fail(f"{used_path} lists no spare")

rows = []
pattern = r"^\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;"
for name, cell, x, y, orient in re.findall(pattern, text, re.M):
    orientation = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}.get(orient, orient)
    rows.append(f"{name},{cell},{int(x) / scale:.3f},{int(y) / scale:.3f},{orientation},{used.pop(name, '')}")
if used:
    fail(f"used spares missing from the layout: {', '.join(sorted(used))}")
rows.sort()
Path(output).write_text("# Written by eco/spare_list.py (make rev1) from the ECO's final DEF\n"
                        "instance,cell,x_um,y_um,orientation,used_for\n" + "\n".join(rows) + "\n")
print(f"spare_list: {len(rows)} spares, {sum(1 for row in rows if not row.endswith(','))} used")
