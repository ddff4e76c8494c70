import os
import re
import sys

import klayout.db as db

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
        instance.flatten()
dbu = layout.dbu
box = top.bbox()


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def squares(size, pitch):
    grid = db.Region()
    grid.merged_semantics = False
    for x in range(box.left + um(pitch), box.right - um(pitch), um(pitch)):
        for y in range(box.bottom + um(pitch), box.top - um(pitch), um(pitch)):
            grid.insert(db.Box(x, y, x + um(size), y + um(size)))
    return grid


seal = shapes(39, 0)
seal.merge()
inside = seal.holes().sized(-um(2.0))

# device layers stay off every cell, since fill may not put a device layer over one
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
device_space = inside - outlines.sized(um(1.1))

# Activ and GatPoly fill share the free space in bands of 20 um, so that the two never meet
bands = [db.Region(), db.Region()]
for number, bottom in enumerate(range(box.bottom, box.top, um(20.0))):
    bands[number % 2].insert(db.Box(box.left, bottom, box.right, min(bottom + um(18.8), box.top)))

# layer, square, pitch, and the space to the layer's own shapes or the room that is given
plans = [(1, 3.4, 5.0, device_space & bands[0]), (5, 3.0, 3.8, device_space & bands[1])]
plans += [(layer, 3.0, 4.2, 0.5) for layer in (8, 10, 30, 50, 67)]
plans += [(126, 5.0, 8.0, 3.1), (134, 5.0, 8.0, 3.1)]
trans = shapes(26, 0).sized(um(1.0)) + shapes(160, 0)
for layer, size, pitch, room in plans:
    candidates = squares(size, pitch)
    if isinstance(room, db.Region):
        fill = candidates.inside(room)
    else:
        taken = shapes(layer, 0) + shapes(layer, 2)
        if layer in (126, 134):
            taken += shapes(9, 0)
        taken = taken.sized(um(room)) + shapes(layer, 23) + shapes(layer, 24) + trans
        fill = candidates.inside(inside).not_interacting(taken)
    top.shapes(layout.layer(layer, 22)).insert(fill)
    print(f"fill on layer {layer}: {fill.count()} squares")

layout.write(output_file)
for step_file in (output_file + ".merged.gds", output_file + ".sealed.gds"):
    os.remove(step_file)
