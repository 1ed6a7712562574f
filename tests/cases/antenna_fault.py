"""Deliberately bad layout for scripts/antenna_strict.sh: one gate of
0.13 um2 joined through its poly and a contact to a Metal1 wire 1,000 um
long, an antenna ratio of about 1,200 with no diode.

usage: $PYTHON_EXE tests/cases/antenna_fault.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pamir_chip")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 1.0)          # Activ
box(5, 0.935, -0.5, 1.065, 1.5)     # GatPoly across it: a gate of 0.13 x 1.0 um
box(5, 0.7, 1.5, 1.3, 2.1)          # poly landing on the field
box(6, 0.92, 1.72, 1.08, 1.88)      # Cont, 0.16 um square
box(8, 0.85, 1.65, 1000.85, 1.95)   # Metal1, 1,000 um long
layout.write(sys.argv[1])
print("written: " + sys.argv[1])
