"""Picture of the nets and spare cells that change 1 touched.

usage: eco1_picture.py ECO_DEF SPARES_USED NETS PNG

NETS is a file of net names, one a line (the ECO's log lines 'ECO net NAME:').
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, spares_path, nets_path, png_path = sys.argv[1:5]
spares = {line.strip() for line in open(spares_path) if line.strip()}
nets = {line.strip() for line in open(nets_path) if line.strip()}
if not spares or not nets:
    sys.exit("no spare or no net to draw")

layers = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5}
colours = {1: 0x4f81bd, 2: 0x2e8b57, 3: 0xe07020, 4: 0x8064a2, 5: 0xc00000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
index = {number: layout.layer(number, 0) for number in colours}
cells_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

# DEF READING
# Components give the spare cells' places, nets their wires. Only the named
# nets are kept; a wire is drawn 1 um wide so that it shows at this scale.
units = 1000
drawn_nets = set()
found_spares = set()
with open(def_path) as handle:
    section = None
    net = None
    layer = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.Box(*numbers[:4]))
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[1] in spares:
            found_spares.add(words[1])
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            x, y = int(match.group(1)), int(match.group(2))
            top.shapes(cells_layer).insert(db.Box(x, y, x + 3000, y + 3780))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "") if words[1].replace("\\", "") in nets else None
                if net:
                    drawn_nets.add(net)
                continue
            if net is None:
                continue
            for routed in re.finditer(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line):
                layer = layers.get(routed.group(1))
                points = []
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", routed.group(2)):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if layer and len(points) > 1:
                    path = db.Path([db.Point(*point) for point in points], units)
                    top.shapes(index[layer]).insert(path)
            if line.rstrip().endswith(";"):
                net = None

if found_spares != spares:
    sys.exit(f"spare cells not in the DEF: {sorted(spares - found_spares)}")
if drawn_nets != nets:
    sys.exit(f"nets not in the DEF: {sorted(nets - drawn_nets)}")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for number, colour in list(colours.items()) + [(100, 0x000000), (101, 0x9a9a9a)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if number >= 100 else 0
    view.insert_layer(view.end_layers(), properties)
box = db.Box()
for number in list(colours) + [100]:
    box += top.bbox_per_layer(layout.layer(number, 0) if number == 100 else index[number])
view.zoom_box(box.to_dtype(layout.dbu).enlarged(30, 30))
view.save_image(png_path, 1000, 800)
print(f"PICTURE {png_path}: {len(drawn_nets)} nets, {len(found_spares)} spare cells")
