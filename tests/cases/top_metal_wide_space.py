"""Writes a test layout for the TopMetal2 wide-pair check, which must fail on it with one marker: a 10 um line 2 um
from another 10 um one over a 100 um run. Beside it, a 10 um line 2 um from a 4 um one, which the kit's TM2.bR in
the sign-off run finds and the wide-pair rule leaves alone, and two 10 um lines 5 um apart, which break no rule.

    $PYTHON_EXE tests/cases/top_metal_wide_space.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_case")
top_metal2 = layout.layer(134, 0)


def line(x, y, width):
    """a horizontal TopMetal2 line 100 um long with its lower left corner at (x, y), in um"""
    top.shapes(top_metal2).insert(db.DBox(x, y, x + 100, y + width))


line(0, 0, 10)        # beside a narrow line, 2 um
line(0, 12, 4)
line(0, 100, 10)      # beside another wide line, 2 um
line(0, 112, 10)
line(0, 200, 10)      # beside another wide line, 5 um
line(0, 215, 10)
layout.write(sys.argv[1])
