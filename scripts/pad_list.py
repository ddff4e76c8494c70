#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bonding_diagram import bonding, read_def, read_pinout, side_pads

BEGIN = ".. pad table begin: written by scripts/pad_list.py from the final layout\n"
END = ".. pad table end\n"

parser = argparse.ArgumentParser(description="Writes the pad table of doc/pads.rst from the final DEF, with each bond pad's "
                                             "net confirmed by its label in the final GDS, or checks the table against them.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the flow's LEF/DEF layer map, which gives the bond pads' label layer")
parser.add_argument("--rst", required=True)
parser.add_argument("--pinout", help="CSV of pin and instance, as for the bonding diagram")
parser.add_argument("--check", action="store_true", help="compare the table in the document and change nothing")
arguments = parser.parse_args()

die, components, bond_net, directions = read_def(arguments.def_file)
pads, centre = side_pads(die, components, bond_net, directions)
plan = bonding(pads, read_pinout(arguments.pinout) if arguments.pinout else None)
pin_of = {pad["instance"]: number for _, number, _, pad in plan if pad is not None}
shift = db.DVector(centre.x, centre.y)

# labels on the bond pads' layer in the GDS's top cell
label_layer = None
with open(arguments.map) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 4 and words[:2] == ["NAME", "TopMetal2/PIN"]:
            label_layer = (int(words[2]), int(words[3]))
if label_layer is None:
    sys.exit(f"{arguments.map}: no label layer for TopMetal2")
layout = db.Layout()
layout.read(arguments.gds)
index = layout.find_layer(*label_layer)
labels = []
if index is not None:
    labels = [(shape.text_string, shape.dtext.trans.disp) for shape in layout.top_cell().shapes(index).each() if shape.is_text()]

faults = []
rows = []
for side in ("west", "east", "north", "south"):
    along = (lambda pad: pad["pad"].y) if side in ("west", "east") else (lambda pad: pad["pad"].x)
    for order, pad in enumerate(sorted(pads[side], key=along), 1):
        middle = pad["pad"] + shift
        bond = pad["bond"] + shift
        bond_box = db.DBox(bond.x - 35, bond.y - 35, bond.x + 35, bond.y + 35)
        found = [text for text, place in labels if bond_box.contains(db.DPoint(place.x, place.y))]
        if found != [pad["net"]]:
            faults.append(f"{pad['instance']}: the DEF puts {pad['net']} on its bond pad, the GDS labels it {found or 'nothing'}")
        rows.append(f"   {side}, {order}, ``{pad['instance']}``, {pad['master']}, {pad['net']}, {pad['direction']}, "
                    f"{middle.x:g}, {middle.y:g}, {bond.x:g}, {bond.y:g}, {pin_of[pad['instance']]}\n")

with open(arguments.rst) as stream:
    text = stream.read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    sys.exit(f"{arguments.rst}: the pad table markers are missing")
head, rest = text.split(BEGIN)
old, tail = rest.split(END)
table = (BEGIN + "\n.. csv-table::\n"
         "   :header: side, order, instance, kit cell, net, direction, pad x, pad y, bond x, bond y, package pin\n"
         "   :widths: 6, 5, 24, 17, 13, 7, 6, 6, 6, 6, 7\n\n" + "".join(rows) + "\n" + END)
for fault in faults:
    print(f"FAIL {fault}")
if arguments.check:
    if BEGIN + old + END != table:
        faults.append(f"the table in {arguments.rst} differs from the layout")
        print(f"FAIL {faults[-1]}")
else:
    with open(arguments.rst, "w") as stream:
        stream.write(head + table + tail)
if faults:
    sys.exit(f"PADS FAIL {len(faults)}")
print(f"PADS PASS {len(rows)} pads, each bond pad labelled with its net in the GDS")
