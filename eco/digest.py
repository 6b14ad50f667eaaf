import hashlib
import re
import sys
from pathlib import Path

import pya

# What a metal-only change keeps: every instance's cell, place, orientation
# and status from the DEF, and the fill of each layer outside the changed
# masks from the GDS. The ECO's digest must equal the release's.
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22


def fail(message):
    print(f"digest: {message}")
    sys.exit(1)


def_file = Path(globals().get("def", ""))
gds = Path(globals().get("gds", ""))
output = Path(globals().get("output", ""))
masks = [name for name in globals().get("masks", "").split(",") if name]
if not def_file.is_file() or not gds.is_file() or not output.name or not masks:
    fail("run as klayout -b -r eco/digest.py -rd def=DEF -rd gds=GDS -rd masks=Metal2,... -rd output=FILE")

text = def_file.read_text()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"{def_file} has no COMPONENTS section")
pattern = r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;"
lines = sorted(" ".join(fields) for fields in re.findall(pattern, section.group(2), re.M))
if len(lines) != int(section.group(1)):
    fail(f"{def_file} declares {section.group(1)} components and {len(lines)} were read")
instances = hashlib.sha256("\n".join(lines).encode()).hexdigest()

layout = pya.Layout()
layout.read(str(gds))
top = layout.top_cell()
result = [
    "# Written by eco/digest.py (make rev1) from the final DEF and GDS",
    f"instances {len(lines)}",
    "sha256 of the instance list, one sorted line 'instance cell status x y orientation' each:",
    instances,
]
for name, number in LAYERS.items():
    if name in masks:
        continue
    index = layout.find_layer(number, FILL_DATATYPE)
    shapes = top.shapes(index) if index is not None else None
    digest = hashlib.sha256()
    count = 0
    if shapes is not None:
        for polygon in sorted(str(shape.polygon) for shape in shapes.each()):
            digest.update(polygon.encode())
            count += 1
    result.append(f"fill {name} {number}/{FILL_DATATYPE}: {count} shapes, sha256 {digest.hexdigest()}")
output.write_text("\n".join(result) + "\n")
print(f"digest: {len(lines)} instances, {instances}")
