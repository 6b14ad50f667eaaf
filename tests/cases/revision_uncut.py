# Writes a copy of GDS to OUTPUT in which bit 0's Metal3 jumper is widened
# over the place where the Metal3 edit cuts it, taking the bit's place from
# DEF. The revision check must then fail on Metal3 for that bit alone:
#   klayout -b -r tests/cases/revision_uncut.py -rd gds=GDS -rd def=DEF -rd output=OUTPUT
#   klayout -b -r checks/revision_edits.py -rd gds=OUTPUT -rd def=DEF
import re
import sys

import pya

text = open(globals()["def"]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
place = re.search(r"^\s*- u_cfg\.u_revision\.g_bit\\?\[0\\?\]\.u_high \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
if not place:
    print("revision_uncut: bit 0's tie-high is not placed in an N row")
    sys.exit(1)
x = int(place.group(1)) / units
y = int(place.group(2)) / units

# Jumper positions of the layout: the Via3 cut of the value path stands at
# 7.36 um and the value track at 2.095 um from the bit's corner.
layout = pya.Layout()
layout.read(gds)
metal3 = layout.layer(30, 0)
layout.top_cell().shapes(metal3).insert(pya.DBox(x + 7.36 + 0.4, y + 2.095 - 0.105, x + 7.36 + 0.95, y + 2.095 + 0.30))
layout.write(output)
print(f"revision_uncut: bit 0's Metal3 jumper widened over its cut in {output}")
