import sys

import klayout.db as db
import klayout.lay as lay

# the README's picture of the finished chip: SRAMs, standard-cell rows, pads and the top power straps drawn
# as plain shapes taken from the GDS, without the routing and fill, which would cover the core in one colour
gds, png = sys.argv[1], sys.argv[2]
spares = sys.argv[3] if len(sys.argv) > 3 else None
source = db.Layout()
source.read(gds)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
SRAM, CELLS, PAD, STRAP, SEAL, SPARE = [picture.layer(1000 + number, 0) for number in range(6)]

rows = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        cell.shapes(SRAM).insert(box)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        cell.shapes(PAD).insert(box)
    elif name.startswith("sg13g2_"):
        rows.insert(box)
cell.shapes(CELLS).insert(rows.merged())
for number in (126, 134):
    cell.shapes(STRAP).insert(top.shapes(source.layer(number, 0)))
cell.shapes(SEAL).insert(db.Region(top.begin_shapes_rec(source.layer(39, 0))))

# spare clusters from the flow's list of spares (name, cell, x, y in um), each as a square larger than the cluster,
# which is too small to see at this scale
if spares:
    corners = {}
    with open(spares) as stream:
        for line in stream:
            name, master, x, y = line.split()[:4]
            cluster = name.split("_")[0]
            low = corners.get(cluster, (float(x), float(y)))
            corners[cluster] = (min(low[0], float(x)), min(low[1], float(y)))
    for x, y in corners.values():
        cell.shapes(SPARE).insert(db.DBox(x - 6, y - 12, x + 34, y + 28).to_itype(picture.dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
# outline and fill colour, and dither pattern (0 solid, 1 hollow)
styles = [(CELLS, 0x60a060, 0xcfe8cf, 0), (SRAM, 0x2050a0, 0x8fb0e0, 0), (PAD, 0xa06020, 0xe8c890, 0),
          (STRAP, 0x707070, 0xa0a0a0, 0), (SEAL, 0x404040, 0x404040, 0), (SPARE, 0xc02020, 0xe04040, 0)]
for layer_index, frame, fill, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 800)
