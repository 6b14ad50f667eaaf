import re
import sys

# Chip grid on TopMetal2: horizontal straps, VDD and VSS alternating every
# 90 um, so each net every 180 um, the first VDD strap 90 um above the die's
# south edge.
PITCH_UM = 180.0
OFFSET_UM = {"VDD": 90.0, "VSS": 180.0}

net = None
straps = {"VDD": [], "VSS": []}
units = 1000.0
in_special = False
for line in open(sys.argv[1]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("SPECIALNETS"):
        in_special = True
        continue
    if line.startswith("END SPECIALNETS"):
        break
    if not in_special:
        continue
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
        continue
    shape = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if shape and net in straps:
        x0, y0, x1, y1 = (int(value) / units for value in shape.groups())
        if x0 == x1:
            straps[net].append((x0, min(y0, y1), max(y0, y1)))

for name in ("VDD", "VSS"):
    if not straps[name]:
        sys.exit(f"feed_points: no TopMetal1 strap of {name}")
    points = []
    for x, bottom, top in sorted(straps[name]):
        y = OFFSET_UM[name]
        while y <= top:
            if y >= bottom:
                points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
            y += PITCH_UM
    print(f"sources.{name} = [")
    for index in range(0, len(points), 4):
        print("    " + ", ".join(points[index:index + 4]) + ",")
    print("]")
