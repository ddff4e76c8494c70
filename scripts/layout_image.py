import sys

import klayout.db as db
import klayout.lay as lay

# the README's picture of the finished chip, drawn from its GDS
gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (39, 0), (189, 4), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = (properties.source_layer, properties.source_datatype)
    properties.visible = info in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.save_image(png, 800, 800)
