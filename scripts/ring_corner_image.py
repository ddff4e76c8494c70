import sys

import klayout.db as db
import klayout.lay as lay

# a close view of the core ring's south-west corner from the GDS: the VDD and VSS rings on TopMetal1 (vertical)
# and TopMetal2 (horizontal) with the gap between them, the top straps, the pads' outlines and the core's edge
#     $PYTHON_EXE scripts/ring_corner_image.py GDS PNG [X0 Y0 X1 Y1 in um]
gds, png = sys.argv[1], sys.argv[2]
window = [float(value) for value in sys.argv[3:7]] if len(sys.argv) > 6 else [300.0, 300.0, 420.0, 420.0]
source = db.Layout()
source.read(gds)
top = source.top_cell()
clip = db.DBox(*window).to_itype(source.dbu)

picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
TM1, TM2, PAD, FRAME = [picture.layer(1000 + number, 0) for number in range(4)]
for number, layer in ((126, TM1), (134, TM2)):
    shapes = db.Region(top.shapes(source.layer(number, 0))) & db.Region(clip)
    cell.shapes(layer).insert(shapes)
pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(instance.bbox())
cell.shapes(PAD).insert(pads.merged() & db.Region(clip))
cell.shapes(FRAME).insert(clip)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
# outline and fill colour, and dither pattern (0 solid, 1 hollow, 5 sparse)
styles = [(PAD, 0xa06020, 0xe8c890, 0), (TM1, 0x2050a0, 0x8fb0e0, 0), (TM2, 0xa02020, 0xe08080, 5),
          (FRAME, 0x404040, 0xffffff, 1)]
for layer_index, frame, fill, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*window))
view.save_image(png, 600, 600)
