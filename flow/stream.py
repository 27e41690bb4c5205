import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
design = "lilac_gc"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
kit_tech = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout"
srams = ["RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
lefs += [kit + "/sg13g2_io/lef/sg13g2_io.lef", platform + "/lef/bondpad_70x70.lef"]
views = [platform + "/gds/sg13g2_stdcell.gds", kit + "/sg13g2_io/gds/sg13g2_io.gds", platform + "/gds/bondpad_70x70.gds"]
views += [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams]

# The SRAM views hold a few bit-cell frames with no shapes of their own.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF
# Wires, vias and placements come from the DEF, every cell's layout from the
# kit's GDS.
technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = lefs
merged = db.Layout()
merged.read(def_path, options)
top = merged.cell(design)
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in views:
    merged.read(path)

layout = db.Layout()
layout.dbu = merged.dbu
chip = layout.create_cell(design)
chip.copy_tree(top)
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"STREAM cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != chip.cell_index() and cell.parent_cells() == 0:
        print(f"STREAM cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# SEAL RING
# The kit's generator draws it over the whole die, inside the allowance that
# the floorplan leaves outside the bond pads.
die = chip.bbox()
with tempfile.TemporaryDirectory() as folder:
    seal_path = folder + "/sealring.gds"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_tech)
    generated = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", kit_tech + "/tech/scripts/sealring.py",
                    "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
                    "-rd", f"offset_x={die.left * layout.dbu}", "-rd", f"offset_y={die.bottom * layout.dbu}",
                    "-rd", f"output={seal_path}"], env=environment, capture_output=True, text=True)
    if not os.path.exists(seal_path):
        print(generated.stdout + generated.stderr)
        sys.exit("STREAM the seal ring generator wrote nothing")
    seal = db.Layout()
    seal.read(seal_path)
    for instance in seal.top_cell().each_inst():
        ring = layout.create_cell(instance.cell.name)
        ring.copy_tree(instance.cell)
        chip.insert(db.CellInstArray(ring.cell_index(), instance.trans))

# FILL
# Every fill stays 10 um inside the seal ring. Activ and GatPoly fill may lie
# only where no cell does, so they take the ring channel, the macro halos and
# the space around the bond pads.
def um(value):
    return int(round(value / layout.dbu))


def fill(region, name, layer, width, height, pitch_x, pitch_y):
    pattern = layout.create_cell(name)
    pattern.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(width), um(height)))
    left = db.Region()
    gap = db.Vector(um(pitch_x - width), um(pitch_y - height))
    chip.fill_region(region, pattern.cell_index(), db.Box(0, 0, um(width), um(height)),
                     db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), db.Point(0, 0), left, gap)
    count = sum(instance.cell_inst.size() for instance in chip.each_inst() if instance.cell_index == pattern.cell_index())
    print(f"FILL {name}: {count} shapes of {width} x {height} um")
    return left


# Standard cells are told from macros, pads and bond pads by name. Their
# height would not do, because an I/O filler on the east and west sides is
# only a few um tall, and its Metal1 would then be skipped on every side.
standard_name = re.compile(r"sg13g2_[a-z]")
standard = db.Region()
large = db.Region()
standard_cells = set()
for instance in chip.each_inst():
    if instance.cell_index == ring.cell_index() or instance.cell.name.startswith("VIA_"):
        continue
    if standard_name.match(instance.cell.name):
        standard.insert(instance.bbox())
        standard_cells.add(instance.cell_index)
    else:
        large.insert(instance.bbox())
standard.merge()
large.merge()


def shapes(layer, datatype, skipped=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = chip.begin_shapes_rec(index)
    if skipped:
        iterator.unselect_cells(list(skipped))
    return db.Region(iterator)


inside = shapes(39, 0).holes().sized(-um(10.0))
device_free = inside - (standard + large).sized(um(1.5))

# Activ and GatPoly fill alternate in tiles of 50 um, so that neither comes
# near the other.
def front_end_fill(share, dense):
    tile = um(50.0)
    activ_tiles = db.Region()
    for column in range(die.left // tile, die.right // tile + 1):
        for row in range(die.bottom // tile, die.top // tile + 1):
            if (column + row) % share == 0:
                activ_tiles.insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    activ_tiles.merge()
    if not dense:
        fill(device_free & activ_tiles.sized(-um(0.6)), "FILL_ACTIV", 1, 4.0, 4.0, 5.2, 5.2)
        fill((device_free - activ_tiles).sized(-um(0.6)), "FILL_GATPOLY", 5, 4.0, 4.0, 4.8, 4.8)
        return
    left = fill(device_free & activ_tiles.sized(-um(0.6)), "FILL_ACTIV", 1, 5.0, 5.0, 5.42, 5.42)
    fill(left, "FILL_ACTIV_SMALL", 1, 1.5, 1.5, 1.92, 1.92)
    left = fill((device_free - activ_tiles).sized(-um(0.6)), "FILL_GATPOLY", 5, 5.0, 5.0, 5.8, 5.8)
    fill(left, "FILL_GATPOLY_SMALL", 5, 1.5, 1.5, 2.3, 2.3)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def density(name, layer):
    processor = db.TilingProcessor()
    processor.threads = 8
    processor.tile_size(250.0, 250.0)
    processor.dbu = layout.dbu
    processor.input("drawn", layout, chip.cell_index(), layout.layer(layer, 0))
    processor.input("filler", layout, chip.cell_index(), layout.layer(layer, 22))
    total = Total()
    processor.output("total", total)
    processor.queue("_output(total, (drawn + filler).area(_tile.bbox))")
    processor.execute(f"density of {name}")
    return 100.0 * total.area / die.area()


# A denser logic leaves GatPoly short of the kit's global 15% (13.6% on die
# B), so where the checkerboard stays under 15.3% the fill is laid again with
# GatPoly in two tiles of three and each layer's largest squares, followed by
# small squares in the space that they leave. Activ keeps about a point over
# its own minimum of 35% that way.
front_end_fill(2, False)
gatpoly = density("GatPoly", 5)
if gatpoly < 15.3:
    print(f"FILL GatPoly {gatpoly:.1f}% with the checkerboard, laid again with two GatPoly tiles in three")
    for name in ("FILL_ACTIV", "FILL_GATPOLY"):
        layout.delete_cell(layout.cell(name).cell_index())
    front_end_fill(3, True)

# Metal1 fill runs in bars along the preferred direction and keeps 0.6 um
# from Metal1, with 1 um squares in what the bars leave, and standard cell
# rows are left alone on that layer. The macros and pads are read shape by
# shape, since their views leave room for fill.
blocked = shapes(160, 0) + shapes(26, 0).sized(um(1.0))
metal1 = shapes(8, 0, standard_cells) + shapes(8, 2, standard_cells)
free = inside - metal1.sized(um(0.6)) - shapes(8, 23) - blocked - standard.sized(um(0.6))
left = fill(free, "FILL_METAL1", 8, 5.0, 2.0, 6.2, 3.2)
fill(left, "FILL_METAL1_SMALL", 8, 1.0, 1.0, 1.8, 1.8)

class Rooms(db.TileOutputReceiver):
    def __init__(self, tile, share):
        self.tile = tile
        self.share = share
        self.left = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        key = (tile.left // self.tile, tile.bottom // self.tile)
        self.left[key] = self.share * tile.area() - value


# Metal2 to Metal5 take whatever is at least 1 um wide and 0.45 um from their
# own shapes, cut into pieces of at most 4.8 x 4.8 um (the kit's largest fill
# is 5 um in each direction) and snapped to the 5 nm grid. Bars and squares
# left Metal2 at 14% in the 800 um window over the logic, where the wires
# leave only narrow gaps, against the kit's minimum of 25%. A piece that
# breaks the fill's width, space or notch rule is dropped.
space = um(0.45)
for name, layer, upright in [("METAL2", 10, True), ("METAL3", 30, False), ("METAL4", 50, True), ("METAL5", 67, False)]:
    metal = shapes(layer, 0) + shapes(layer, 2)
    free = inside - metal.sized(space) - shapes(layer, 23) - blocked
    cuts = db.Region()
    low, high = (die.bottom, die.top) if upright else (die.left, die.right)
    for start in range(low, high, um(5.3)):
        if upright:
            cuts.insert(db.Box(die.left, start, die.right, start + um(4.8)))
        else:
            cuts.insert(db.Box(start, die.bottom, start + um(4.8), die.top))
    across = db.Region()
    low, high = (die.left, die.right) if upright else (die.bottom, die.top)
    for start in range(low, high, um(5.3)):
        if upright:
            across.insert(db.Box(start, die.bottom, start + um(4.8), die.top))
        else:
            across.insert(db.Box(die.left, start, die.right, start + um(4.8)))
    pieces = ((free & cuts & across).sized(-um(0.5)).sized(um(0.5)) & free).snapped(um(0.005), um(0.005))
    pieces = pieces.rectilinear()
    for attempt in range(4):
        faults = (pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
                  + pieces.notch_check(um(0.42)).polygons(1))
        if faults.is_empty():
            break
        pieces -= pieces.interacting(faults)
    if not faults.is_empty():
        sys.exit(f"STREAM {name} fill still breaks its rules")

    # Open ground would take pieces over 90% of it, and the kit allows 75% in
    # any 800 um window. The SRAMs alone cover up to 90% of Metal4, so no
    # 50 um tile takes more than 45% with its own shapes. A piece counts in
    # the tile that holds its centre.
    tile = um(50.0)
    room = Rooms(tile, 0.45)
    processor = db.TilingProcessor()
    processor.threads = 8
    processor.tile_size(50.0, 50.0)
    processor.tile_origin(0.0, 0.0)
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    drawn = metal.merged()
    processor.input("drawn", drawn)
    processor.output("room", room)
    processor.queue("_output(room, drawn.area(_tile.bbox))")
    processor.execute(f"room for {name} fill")
    kept = db.Region()
    for piece in sorted(pieces.each(), key=lambda polygon: (polygon.bbox().center().x, polygon.bbox().center().y)):
        centre = piece.bbox().center()
        key = (centre.x // tile, centre.y // tile)
        if room.left.get(key, 0) >= piece.area():
            room.left[key] -= piece.area()
            kept.insert(piece)
    pieces = kept
    pattern = layout.create_cell("FILL_" + name)
    pattern.shapes(layout.layer(layer, 22)).insert(pieces)
    chip.insert(db.CellInstArray(pattern.cell_index(), db.Trans()))
    print(f"FILL FILL_{name}: {pieces.count()} pieces, {pieces.area() * layout.dbu ** 2:.0f} um2")

# The top metals take 10 x 5 um bars 4.9 um from their own shapes.
for name, layer, width, height in [("TOPMETAL1", 126, 10.0, 5.0), ("TOPMETAL2", 134, 5.0, 10.0)]:
    metal = shapes(layer, 0) + shapes(layer, 2)
    free = inside - metal.sized(um(4.9)) - shapes(layer, 23) - blocked
    fill(free, "FILL_" + name, layer, width, height, width + 3.0, height + 3.0)

# DENSITY
# Global density of each layer with its fill, for the run record. The kit's
# deck judges every window.
for name, layer in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    print(f"DENSITY {name} {density(name, layer):.1f}%")

# A GDS record holds at most 32,767 bytes, and klayout's default of 8,000
# points a polygon would break that, so larger polygons are split.
save_options = db.SaveLayoutOptions()
save_options.gds2_max_vertex_count = 4000
layout.write(gds_path, save_options)
print(f"STREAM {gds_path}: {sum(1 for _ in layout.each_cell())} cells, die {die.width() * layout.dbu:.1f} um")
