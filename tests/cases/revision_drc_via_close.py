# Writes a copy of GDS to OUTPUT with a lone Via1 cut 0.15 um below the place
# where the Via1 edit of bit 0 drops its new cut, taking the bit's place from
# DEF. The unedited window keeps that cut's enclosure markers, and the Via1
# edit adds a Via1 spacing fault, so the DRC check of the edits must fail on
# Via1 alone:
#   klayout -b -r tests/cases/revision_drc_via_close.py -rd gds=GDS -rd def=DEF -rd output=OUTPUT
#   $PYTHON_EXE checks/revision_drc.py OUTPUT DEF RUN_DIR 4
import re
import sys

import pya

text = open(globals()["def"]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
place = re.search(r"^\s*- u_cfg\.u_revision\.g_bit\\?\[0\\?\]\.u_high \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
if not place:
    print("revision_drc_via_close: bit 0's tie-high is not placed in an N row")
    sys.exit(1)
x = int(place.group(1)) / units
y = int(place.group(2)) / units

# The Via1 edit puts its cut at 9.86 um along the bit and on the value track
# at 2.095 um. The lone cut stands 0.34 um below that centre, clear of both
# nets' Metal1 and Metal2.
centre_x = x + 9.86
centre_y = y + 2.095 - 0.34
layout = pya.Layout()
layout.read(gds)
via1 = layout.layer(19, 0)
layout.top_cell().shapes(via1).insert(pya.DBox(centre_x - 0.095, centre_y - 0.095, centre_x + 0.095, centre_y + 0.095))
layout.write(output)
print(f"revision_drc_via_close: lone Via1 cut at ({centre_x:.3f}, {centre_y:.3f}) in {output}")
