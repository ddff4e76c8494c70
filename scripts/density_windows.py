import argparse
import sys

import klayout.db as db

# metal drawing and fill layers, as the kit's density deck joins them
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, FILL, SLIT = 0, 22, 24

parser = argparse.ArgumentParser(description="metal coverage in every density window of a GDS")
parser.add_argument("gds")
parser.add_argument("--window", type=float, default=800.0)
parser.add_argument("--low", type=float, default=25.0)
parser.add_argument("--layers", default="Metal2,Metal3")
parser.add_argument("--output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"{arguments.gds}: no single top cell")
dbu = layout.dbu

# windows step by half their size from the chip boundary's lower left, and the last row and column end on
# its upper and right edges where the steps do not reach them
boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 0)))
chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
size = int(round(arguments.window / dbu))
step = size // 2


def starts(low, high):
    found = list(range(low, high - size + 1, step)) or [low]
    if found[-1] + size < high:
        found.append(high - size)
    return found


windows = [db.Box(x, y, x + size, y + size)
           for y in starts(chip.bottom, chip.top) for x in starts(chip.left, chip.right)]

lines = []
failed = 0
for name in arguments.layers.split(","):
    if name not in LAYERS:
        sys.exit(f"unknown layer {name}")
    number = LAYERS[name]
    metal = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWING)))
    metal += db.Region(top.begin_shapes_rec(layout.layer(number, FILL)))
    metal -= db.Region(top.begin_shapes_rec(layout.layer(number, SLIT)))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"{name} has no shapes in {arguments.gds}")
    coverage = []
    for window in windows:
        clipped = metal & db.Region(window)
        coverage.append(100.0 * clipped.area() / window.area())
    low = [index for index, value in enumerate(coverage) if value < arguments.low]
    failed += len(low)
    lines.append(f"{name}: {len(windows)} windows, coverage {min(coverage):.1f} to {max(coverage):.1f} %, "
                 f"{len(low)} below {arguments.low:g} %")
    # the table, a row of windows a line, top row first
    xs = sorted({window.left for window in windows})
    ys = sorted({window.bottom for window in windows}, reverse=True)
    lines.append("  y \\ x  " + " ".join(f"{x * dbu:7.0f}" for x in xs))
    for y in ys:
        row = [coverage[index] for index, window in enumerate(windows) if window.bottom == y]
        lines.append(f"  {y * dbu:6.0f} " + " ".join(f"{value:7.1f}" for value in row))

report = "\n".join(lines) + "\n"
sys.stdout.write(report)
if arguments.output:
    with open(arguments.output, "w") as stream:
        stream.write(report)
