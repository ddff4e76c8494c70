#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Cuts each pin's shapes out of the obstructions on its layer in a LEF abstract, "
                                             "so that the pins stay open where every layer in use is blocked.")
parser.add_argument("lef")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.lef) as stream:
    text = stream.read()
units = 1000
scale = lambda value: int(round(float(value) * units))

pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, db.Region()).insert(db.Box(*[scale(value) for value in words[1:5]]))

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if obstruction is None:
    sys.exit(f"{arguments.lef}: no OBS")
blocked = {}
order = []
layer = None
for line in obstruction.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        order.append(layer)
        blocked.setdefault(layer, db.Region())
    elif words[:1] == ["RECT"]:
        blocked[layer].insert(db.Box(*[scale(value) for value in words[1:5]]))
    elif words:
        sys.exit(f"{arguments.lef}: unread line in OBS: {line.strip()}")

lines = ["  OBS"]
for layer in order:
    region = blocked[layer] - pins.get(layer, db.Region())
    lines.append(f"    LAYER {layer} ;")
    for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = piece.bbox()
        if db.Polygon(box) != piece:
            sys.exit(f"{arguments.lef}: a {layer} obstruction is not rectangular after the cut")
        lines.append("     RECT  " + " ".join(f"{value / units:g}" for value in (box.left, box.bottom, box.right, box.top)) + " ;")
lines.append("  END\n")

with open(arguments.output, "w") as stream:
    stream.write(text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():])
cut = sum(len(list(pins[layer].each())) for layer in order if layer in pins)
print(f"{cut} pin shapes cut from the obstructions of {len(order)} layers")
