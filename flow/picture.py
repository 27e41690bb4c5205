import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [platform + "/lef/sg13g2_stdcell.lef", kit + "/sg13g2_io/lef/sg13g2_io.lef", platform + "/lef/bondpad_70x70.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in
         ("RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]

# CELL SIZES
sizes = {}
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# PLACED INSTANCES
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

# LAYERS
# Logic, decap, spares, macros and the pad ring, each on a layer of its own.
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("lilac_gc")
kinds = {"logic": (0x9a9a9a, 0), "decap": (0x2e8b57, 0), "spare": (0xe07020, 0),
         "macro": (0x4f81bd, 0), "pad": (0x303030, 0), "die": (0x000000, 1)}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}

top.shapes(layers["die"]).insert(db.Box(*die))
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif name.startswith("spare_"):
        kind = "spare"
    elif master.startswith("sg13g2_decap"):
        kind = "decap"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (colour, dither) in kinds.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(kinds).index(kind)}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 800)
