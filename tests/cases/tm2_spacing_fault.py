"""Deliberately bad layout for scripts/tm2_wide_spacing.py: two TopMetal2
lines 10 um wide and 100 um long, 3 um apart, as the core ring's VDD and VSS
lines stood on TopMetal2 before they were set 5 um apart. The kit's
recommended rule TM2.bR wants 5 um beside a line wider than 5 um over a
parallel run of more than 50 um, so the layout holds one TM2.bR marker and
no other.

usage: $PYTHON_EXE tests/cases/tm2_spacing_fault.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pamir_chip")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 13.0, 100.0, 23.0))
layout.write(sys.argv[1])
print("written: " + sys.argv[1])
