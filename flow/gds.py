import os
import re
import sys

import klayout.db as db

threads = int(threads)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_views = os.path.join(kit, "libs.ref", "sg13g2_sram")
scripts = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts")

# design and cell views, the SRAMs found by name in the DEF
with open(def_file) as stream:
    text = stream.read()
srams = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", text)))
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
del text
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram_views, "lef", f"{name}.lef") for name in srams]
views = [os.path.join(platform, "gds", name) for name in
         ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
views += [os.path.join(sram_views, "gds", f"{name}.gds") for name in srams]

# LEF paths are given in full, since the technology file counts its own from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"the DEF's top cell is {top.name}, not {design}")

# the LEF views give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for view in views:
    layout.read(view)

# the SRAMs carry a few cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not allowed_empty.fullmatch(layout.cell(index).name)]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
merged.write(output_file + ".merged.gds")

# seal ring by the kit's own script, into the design's top cell along the die's edge
for name, value in (("width", die[2] - die[0]), ("height", die[3] - die[1]), ("offset_x", die[0]), ("offset_y", die[1]),
                    ("input", output_file + ".merged.gds"), ("output", output_file + ".sealed.gds")):
    globals()[name] = value
exec(open(os.path.join(scripts, "sealring.py")).read(), globals())

# fill on one grid a layer, as plain shapes in the top cell, only where a whole square keeps its space
layout = db.Layout()
layout.read(output_file + ".sealed.gds")
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.name.lower().startswith("sealring"):
        ring = instance.cell_index
        instance.flatten()
        layout.prune_cell(ring, -1)
dbu = layout.dbu
box = top.bbox()


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# squares at a pitch along x, in rows at the given offsets within each period along y
def squares(size, pitch, rows=(0.0,), period=None):
    period = um(period or pitch)
    grid = db.Region()
    grid.merged_semantics = False
    for x in range(box.left + um(pitch), box.right - um(pitch), um(pitch)):
        for base in range(box.bottom + period, box.top - period, period):
            for row in rows:
                y = base + um(row)
                grid.insert(db.Box(x, y, x + um(size), y + um(size)))
    return grid


def processor_for(inputs, tile, origin):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    for name, source in inputs.items():
        processor.input(name, source)
    processor.tile_size(tile, tile)
    processor.tile_origin(*origin)
    processor.tile_border(6.0, 6.0)
    return processor


# squares whose grown keep-out touches nothing, tile by tile on all threads; each square lies inside one tile
def fill_squares(size, pitch, inputs, keep_out):
    grid = layout.layer()
    top.shapes(grid).insert(squares(size, pitch))
    gap = (pitch - size) / 2
    processor = processor_for(inputs | {"grid": top.begin_shapes_rec(grid)}, 150 * pitch,
                              (box.left * dbu + pitch - gap, box.bottom * dbu + pitch - gap))
    found = db.Region()
    processor.output("found", found)
    processor.queue(f"_output(found, (grid & _tile).not_interacting({keep_out}))")
    processor.execute("fill")
    layout.delete_layer(grid)
    return found


# tile by tile (100 um) below the target, the free space cut by a mesh into pieces 1 um wide at least, the
# smallest of 3, 3.8 or 4.4 um (5 um apart) that reaches the target. Squares on one grid overfilled the upper
# metals' global density and left the logic's Metal2 and Metal3 under 25 % in 800 um windows.
def fill_to_target(inputs, keep_out, target):
    meshes = {}
    for name, size in (("sparse", 3.0), ("medium", 3.8), ("dense", 4.4)):
        meshes[name] = layout.layer()
        top.shapes(meshes[name]).insert(squares(size, 5.0))
        inputs = inputs | {name: top.begin_shapes_rec(meshes[name])}
    processor = processor_for(inputs, 100.0, (box.left * dbu + 4.7, box.bottom * dbu + 4.7))
    found = db.Region()
    processor.output("found", found)
    processor.var("target", target)
    opened = "sized(-500).sized(500)"
    processor.queue(f"var goal = target * _tile.area - ((own + pin) & _tile).area; "
                    f"var free = _tile - ({keep_out}); "
                    f"var sparse = (free & sparse).{opened} & free; "
                    f"var medium = (free & medium).{opened} & free; "
                    f"var dense = (free & dense).{opened} & free; "
                    f"_output(found, goal <= 0 ? free - free : "
                    f"(sparse.area >= goal ? sparse : (medium.area >= goal ? medium : dense)))")
    processor.execute("fill")
    for mesh in meshes.values():
        layout.delete_layer(mesh)
    # each piece becomes rectangles on the 5 nm grid, 1 um wide and high, 0.42 um apart within its mesh square
    # Pieces that the keep-out cut into other shapes kept steps and notches of a few nm, which broke the extra
    # rules' fill width and space (MxFil.a1, MxFil.b), and the opening can split a square's piece at a neck into
    # two parts closer than the fill space. Squares stand 0.6 um apart, so only rectangles of one square can meet.
    least = um(1.0)
    space = um(0.42)
    pitch = um(5.0)
    squares_found = {}
    for polygon in found.merged().each():
        parts = [polygon] if polygon.is_box() else polygon.decompose_convex(db.Polygon.PO_any)
        for part in parts:
            piece = part.bbox()
            if not part.is_box() or piece.width() < least or piece.height() < least:
                continue
            if any(value % 5 for value in (piece.left, piece.bottom, piece.right, piece.top)):
                continue
            square = ((piece.left - box.left) // pitch, (piece.bottom - box.bottom) // pitch)
            squares_found.setdefault(square, []).append(piece)
    pieces = db.Region()
    for candidates in squares_found.values():
        kept = []
        for piece in sorted(candidates, key=lambda piece: -piece.area()):
            if all(max(0, piece.left - other.right, other.left - piece.right) ** 2
                   + max(0, piece.bottom - other.top, other.bottom - piece.top) ** 2 >= space ** 2 for other in kept):
                kept.append(piece)
                pieces.insert(piece)
    return pieces


seal = shapes(39, 0)
seal.merge()
inside = seal.holes().sized(-um(2.0))

# device layers stay off every cell, since fill may not put a device layer over one
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
device_space = inside - outlines.sized(um(1.1))

# Activ and GatPoly fill take turns, four rows of one and five of the other in each 37.4 um, so that they never meet
activ_rows = [4.6 * row for row in range(4)]
gatpoly_rows = [18.4 + 3.8 * row for row in range(5)]


def layer(number, datatype):
    return top.begin_shapes_rec(layout.layer(number, datatype))


fills = {}
fills[1] = squares(3.4, 4.6, activ_rows, 37.4).inside(device_space)
fills[5] = squares(3.0, 3.8, gatpoly_rows, 37.4).inside(device_space)

# metals keep 0.45 um from their own shapes, the top metals 3.1 um and away from the pad openings
outside = db.Region(box) - inside
for number in (8, 10, 30, 50, 67, 126, 134):
    room = 3.1 if number in (126, 134) else 0.45
    inputs = {"own": layer(number, 0), "pin": layer(number, 2), "nofill": layer(number, 23), "slit": layer(number, 24),
              "trans": layer(26, 0), "barred": layer(160, 0), "openings": layer(9, 0), "outside": outside}
    keep_out = f"(own + pin).sized({um(room)}) + nofill + slit + trans.sized({um(1.0)}) + barred + outside"
    if number in (126, 134):
        fills[number] = fill_squares(5.0, 8.0, inputs, keep_out + f" + openings.sized({um(room)})")
        continue
    fills[number] = fill_to_target(inputs, keep_out, 0.30)

for number, found in fills.items():
    top.shapes(layout.layer(number, 22)).insert(found)
    print(f"fill on layer {number}: {found.count()} squares")

layout.write(output_file)
for step_file in (output_file + ".merged.gds", output_file + ".sealed.gds"):
    os.remove(step_file)
