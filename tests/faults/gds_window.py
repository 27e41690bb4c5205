#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="A window of a GDS as a layout of its own.")
parser.add_argument("gds")
parser.add_argument("window", help="GDS to write, with the top cell 'window'")
parser.add_argument("box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
clip = layout.cell(layout.clip(top.cell_index(), db.DBox(*args.box)))
clip.name = "window"

options = db.SaveLayoutOptions()
options.select_cell(clip.cell_index())
layout.write(args.window, options)
print(f"{args.window}: {' '.join(f'{value:g}' for value in args.box)} um of {top.name}")
