#!/usr/bin/env python3
"""Hold buffers of a layout by the pin that each chain of them ends on, counts and areas from the LEF."""
import argparse
import collections
import re
import sys

from area_by_class import read_components, read_sizes


def read_hold_loads(path):
    """Each hold cell's output loads, as (instance, pin) pairs, from the DEF's NETS section."""
    text = open(path).read()
    if "\nNETS" not in text:
        sys.exit(f"FAIL no NETS section in {path}")
    nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    loads = {}
    for block in nets.split(";"):
        if not re.match(r"\s*-\s+\S+", block):
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED", 1)[0])
        drivers = [(inst, pin) for inst, pin in pins if inst.startswith("hold") and pin in ("X", "Y")]
        if drivers:
            loads[drivers[0][0]] = [item for item in pins if item != drivers[0]]
    return loads


def sink_kind(inst, pin, cells):
    if inst == "PIN":
        return "output port"
    master = cells.get(inst)
    if master is None:
        sys.exit(f"FAIL net load {inst} is not a component")
    if master.startswith("RM_"):
        return "SRAM " + re.sub(r"\[.*", "", pin)
    if re.match(r"sg13g2_s?df", master):
        return "flop " + pin
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()

    sizes, _ = read_sizes(options.lef)
    cells = read_components(options.def_file)
    loads = read_hold_loads(options.def_file)
    if not loads:
        sys.exit(f"FAIL no hold cell drives a net in {options.def_file}")

    def ends(inst, seen):
        found = set()
        for load, pin in loads.get(inst, []):
            if load.startswith("hold") and load in loads:
                if load not in seen:
                    seen.add(load)
                    found |= ends(load, seen)
            else:
                found.add(sink_kind(load, pin, cells))
        return found

    counts = collections.Counter()
    areas = collections.Counter()
    for inst in loads:
        kinds = ends(inst, {inst}) or {"no load"}
        # a cell shared by chains that end on several kinds of pin is split evenly among them
        for kind in kinds:
            counts[kind] += 1 / len(kinds)
            areas[kind] += sizes[cells[inst]] / len(kinds)
    print("end of the hold chain\tcells\tum2")
    for kind, area in areas.most_common():
        print(f"{kind}\t{counts[kind]:.0f}\t{area:.0f}")
    print(f"total\t{len(loads)}\t{sum(areas.values()):.0f}")


if __name__ == "__main__":
    main()
