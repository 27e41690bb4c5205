import re
import sys

import klayout.db as db

lef_path, gds_path = sys.argv[1], sys.argv[2]
design = "lilac_gc"
PIN_LAYER = (134, 2)                             # TopMetal2 pin
LABEL_LAYER = (134, 25)                          # TopMetal2 pin text
METAL_LAYER = (134, 0)

# LEF
text = open(lef_path).read()
macro = re.search(rf"MACRO {design}\n(.*?)\nEND {design}", text, re.S)
if not macro:
    sys.exit(f"{lef_path}: no macro {design}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", macro.group(1), re.M)
lef_pins = []
for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(1), re.M | re.S):
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]+;\n)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            lef_pins.append((name, layer, tuple(round(float(value) * 1000) for value in rect)))
outline = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    sys.exit(f"{lef_path}: origin {origin.groups()} is not at 0 0")

# GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None or layout.dbu != 0.001:
    sys.exit(f"{gds_path}: no top cell {design} on a 1 nm grid")
box = top.bbox()
gds_outline = (box.left, box.bottom, box.right, box.top)
labels = []
for shape in top.shapes(layout.layer(*LABEL_LAYER)).each():
    if shape.is_text():
        labels.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
metal = db.Region(top.begin_shapes_rec(layout.layer(*METAL_LAYER)))
gds_pins = []
for shape in top.shapes(layout.layer(*PIN_LAYER)).each():
    pin = shape.bbox()
    names = [name for name, point in labels if pin.contains(point)]
    if len(names) != 1:
        print(f"FAIL pin shape {pin} carries labels {names}")
        names = ["?"]
    if not (db.Region(pin) - metal).is_empty():
        print(f"FAIL pin shape {pin} of {names[0]} is not covered by TopMetal2")
        names = ["?"]
    gds_pins.append((names[0], "TopMetal2", (pin.left, pin.bottom, pin.right, pin.top)))

# COMPARE
failures = 0
if outline != gds_outline:
    print(f"FAIL outline: LEF {outline}, GDS {gds_outline} (nm)")
    failures += 1
for pin in sorted(set(lef_pins) ^ set(gds_pins)):
    where = "LEF" if pin in lef_pins else "GDS"
    print(f"FAIL {pin[0]} {pin[1]} {pin[2]} only in the {where}")
    failures += 1
if len(lef_pins) != 64 or len(gds_pins) != 64:
    print(f"FAIL {len(lef_pins)} pin shapes in the LEF and {len(gds_pins)} in the GDS, 64 expected")
    failures += 1
names = len({pin[0] for pin in lef_pins})
print(f"{lef_path}: outline {outline[2] / 1000} x {outline[3] / 1000} um, {len(lef_pins)} pin shapes on {names} pins, "
      f"{len(set(lef_pins) & set(gds_pins))} equal in the GDS, {failures} failed")
sys.exit(1 if failures else 0)
