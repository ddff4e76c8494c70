#!/usr/bin/env python3
# one pin label of the chip's GDS moved 200 um along x, off its bond pad
import sys

import klayout.db as db

source, name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string == name:
            shape.transform(db.DTrans(200.0, 0.0))
            moved += 1
if moved == 0:
    sys.exit(f"{source}: no label {name}")
layout.write(target)
