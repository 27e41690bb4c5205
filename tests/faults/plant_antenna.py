#!/usr/bin/env python3
# Deliberate test bug for the stricter antenna deck. A gate under a 20 x 20 um
# Metal1 plate is drawn into the top cell of the finished GDS, just west of
# the die, where nothing else touches it.
import sys

import klayout.db as db

X, Y = -40.0, 1040.0

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(X + x1, Y + y1, X + x2, Y + y2))


# GATE
box(1, 0.0, 0.0, 1.0, 0.5)     # Activ
box(5, 0.44, -0.5, 0.57, 1.5)   # GatPoly

# POLY CONTACT AND PLATE
box(5, 0.3, 1.5, 0.7, 1.9)
box(6, 0.41, 1.61, 0.57, 1.77)  # Cont
box(8, 0.0, 1.0, 20.0, 21.0)    # Metal1

layout.write(sys.argv[1])
print(f"gate under a 20 x 20 um Metal1 plate at ({X}, {Y}) in {top.name}")
