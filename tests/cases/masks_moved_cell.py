#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard cell of the top moved by one site, a change that no metal ECO makes."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_inv_"):
        instance.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
        print(f"moved {instance.cell.name} at {instance.trans}")
        break
else:
    sys.exit("no inverter in the top cell")
layout.write(target)
