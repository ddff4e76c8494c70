#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_abstract import read_abstract

parser = argparse.ArgumentParser(description="Reads the chip's GDS as a user would and compares its top cell, size and "
                                             "pin labels with the LEF abstract.")
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--map", required=True, help="the flow's LEF/DEF layer map, which gives each layer's label layer")
arguments = parser.parse_args()

faults = []
name, (width, height), pins = read_abstract(arguments.lef)

# label layer of each routing layer
label_layers = {}
with open(arguments.map) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[words[1][:-4]] = (int(words[2]), int(words[3]))

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    faults.append(f"top cells {' '.join(tops)}, the abstract's macro is {name}")
    top = layout.top_cells()[0]
else:
    top = layout.top_cell()

box = top.dbbox()
print(f"top cell {top.name}: ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}), "
      f"{box.width():g} by {box.height():g} um; abstract {name} {width:g} by {height:g} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    faults.append(f"the GDS spans ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}), the abstract 0 0 {width:g} {height:g}")

# labels in the top cell, on the label layer of each pin layer
labels = {}
for layer_name, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(layer_name, []).append((shape.text_string, shape.dtext.trans.disp))

shapes = 0
matched = set()
for pin_name, pin in sorted(pins.items()):
    for layer_name, (left, bottom, right, top_edge) in pin["shapes"]:
        shapes += 1
        port = db.DBox(left, bottom, right, top_edge)
        found = [index for index, (text, place) in enumerate(labels.get(layer_name, []))
                 if text == pin_name and port.contains(db.DPoint(place.x, place.y))]
        if not found:
            faults.append(f"pin {pin_name}: no label {pin_name} on {layer_name} inside ({left:g} {bottom:g} {right:g} {top_edge:g})")
        matched.update((layer_name, index) for index in found)
for layer_name, found in labels.items():
    for index, (text, place) in enumerate(found):
        if (layer_name, index) not in matched:
            faults.append(f"label {text} on {layer_name} at ({place.x:g}, {place.y:g}) is on no pin of the abstract")
label_count = sum(len(found) for found in labels.values())
print(f"{len(pins)} pins with {shapes} port shapes in the abstract, {label_count} pin labels in the GDS")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"READBACK FAIL {len(faults)}")
print("READBACK PASS")
