#!/usr/bin/env python3
# A single gate under a 20 x 20 um Metal1 plate, far over the antenna limit,
# to see the stricter deck and its report check fail.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# GATE
box(1, 0.0, 0.0, 1.0, 0.5)     # Activ
box(5, 0.44, -0.5, 0.57, 1.5)   # GatPoly

# POLY CONTACT AND PLATE
box(5, 0.3, 1.5, 0.7, 1.9)
box(6, 0.41, 1.61, 0.57, 1.77)  # Cont
box(8, 0.0, 1.0, 20.0, 21.0)    # Metal1

layout.write(sys.argv[1])
