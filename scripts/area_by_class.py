#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = [
    "logic", "synthesis buffers", "timing-driven placement buffers", "flops and lockups", "clock gates", "tie cells", "clock tree",
    "slew, capacitance and fanout repair", "repeaters of the long spans", "setup repair, new cells",
    "resized by repair", "hold buffers", "antenna diodes", "other new cells",
]


def read_sizes(files):
    sizes = {}
    kinds = {}
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and len(words) >= 2 and words[0] == "CLASS":
                kinds[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes, kinds


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"FAIL no components in {path}")
    return cells


def counted(master, kinds):
    kind = kinds.get(master)
    if kind is None:
        sys.exit(f"FAIL no LEF size for master {master}")
    return kind == "CORE" or (kind.startswith("CORE") and kind != "CORE SPACER")


def master_class(master):
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if re.match(r"sg13g2_tie(hi|lo)", master):
        return "tie cells"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "flops and lockups"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    return None


def name_class(name):
    if re.match(r"(clkbuf|clock_)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(fanout|max_cap|max_length|load_slew|wire)\d", name):
        return "slew, capacitance and fanout repair"
    if re.match(r"(rebuffer|remap|split|clone|gate_clone|sizeup)\d", name):
        return "setup repair, new cells"
    return "other new cells"


# a cell of the stitched netlist keeps its class and its area before repair; what repair added or took back by
# resizing it counts apart, and a new cell takes its class from the name that its repair step gave it
def classify(cells, stitched, repeaters, sizes, kinds):
    counts = {name: 0 for name in CLASSES}
    areas = {name: 0.0 for name in CLASSES}
    for name, master in cells.items():
        if not counted(master, kinds):
            continue
        area = sizes[master]
        kind = master_class(master)
        if name in stitched:
            before = stitched[name]
            if kind is None:
                if re.match(r"rebuffer\d", name):
                    kind = "timing-driven placement buffers"
                elif before.startswith("sg13g2_buf_"):
                    kind = "synthesis buffers"
                else:
                    kind = "logic"
            counts[kind] += 1
            areas[kind] += sizes[before]
            if before != master:
                counts["resized by repair"] += 1
                areas["resized by repair"] += area - sizes[before]
            continue
        if kind in (None, "tie cells") and name in repeaters:
            kind = "repeaters of the long spans"
        elif kind is None or (kind == "flops and lockups" and master.startswith("sg13g2_dlygate")):
            kind = name_class(name)
        counts[kind] += 1
        areas[kind] += area
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stitched", required=True, help="DEF of the stitched netlist before any repair")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement, where the repeaters were added")
    parser.add_argument("--repeaters", type=int, required=True, help="count of repeaters from the placement log")
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("layouts", nargs="+")
    options = parser.parse_args()

    sizes, kinds = read_sizes(options.lef)
    stitched = read_components(options.stitched)
    placed = read_components(options.placed)

    # the repeaters are the last buffers that placement numbered
    added = [(int(re.search(r"(\d+)$", name).group(1)), name) for name, master in placed.items()
             if name not in stitched and re.match(r"sg13g2_buf_", master) and re.match(r"[a-z_]+\d+$", name)
             and not name.startswith("hold")]
    added.sort()
    if len(added) < options.repeaters:
        sys.exit(f"FAIL placement added {len(added)} buffers, fewer than {options.repeaters} repeaters")
    repeaters = {name for number, name in added[len(added) - options.repeaters:]}

    labels = options.label + [path for path in options.layouts[len(options.label):]]
    results = [classify(read_components(path), stitched, repeaters, sizes, kinds) for path in options.layouts]
    print("class\t" + "\t".join(f"{label} cells\t{label} um2" for label in labels))
    for name in CLASSES:
        print(name + "\t" + "\t".join(f"{counts[name]}\t{areas[name]:.0f}" for counts, areas in results))
    print("total\t" + "\t".join(f"{sum(c for k, c in counts.items() if k != 'resized by repair')}\t{sum(areas.values()):.0f}"
                                for counts, areas in results))


if __name__ == "__main__":
    main()
