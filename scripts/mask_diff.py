#!/usr/bin/env python3
"""Lists the masks on which two GDS files of one chip differ, each against the reasons given for a change.

Shapes of the top cell are compared layer by layer, and placements of cells (vias among them) by cell and place;
a placement found in one file alone changes every layer of its cell. A layer that changed with no reason given,
or a reason given for a layer that did not change, fails.
"""

import argparse
import collections
import sys

import klayout.db as db

# the kit's mask layers by GDS number
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
         29: "Via2", 30: "Metal3", 31: "NWell", 46: "PWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
         125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def placements(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        found[(instance.cell.name, str(instance.cplx_trans), instance.size())] += 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--reasons", required=True, help="lines of 'LAYER reason', LAYER a name of the kit's masks")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    reasons = {}
    with open(arguments.reasons) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                name, reason = line.split(None, 1)
                reasons[name] = reason

    before, before_top = read(arguments.before)
    after, after_top = read(arguments.after)
    if before_top.name != after_top.name:
        sys.exit(f"mask_diff: top cells {before_top.name} and {after_top.name} differ")

    changed = collections.defaultdict(set)
    kinds = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            kinds.add((info.layer, info.datatype))
    for layer, datatype in sorted(kinds):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed[layer].add(f"{datatype}: {difference.area() * before.dbu ** 2:.2f} um2 of top-cell shapes")

    old = placements(before, before_top)
    new = placements(after, after_top)
    moved = collections.Counter()
    for (name, trans, size), count in ((old - new) + (new - old)).items():
        moved[name] += count
    for name, count in moved.items():
        layout = before if before.has_cell(name) else after
        for layer, datatype in cell_layers(layout, name):
            changed[layer].add(f"{datatype}: {count} placements of {name}")

    failures = []
    lines = []
    for layer in sorted(changed):
        name = NAMES.get(layer, f"layer {layer}")
        reason = reasons.get(name)
        if reason is None:
            failures.append(f"{name} changed with no reason given")
        lines.append(f"{name:10s} changed: {reason or 'NO REASON'}")
        lines.extend(f"    datatype {detail}" for detail in sorted(changed[layer]))
    for name in sorted(set(reasons) - {NAMES.get(layer, f'layer {layer}') for layer in changed}):
        failures.append(f"{name} has a reason but did not change")
    unchanged = sorted(NAMES[layer] for layer in NAMES if layer not in changed)
    lines.append(f"unchanged: {', '.join(unchanged)}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("MASKS FAIL" if failures else f"MASKS PASS: {len(changed)} layers changed, each with its reason")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
