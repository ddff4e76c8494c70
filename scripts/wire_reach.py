#!/usr/bin/env python3
import argparse
import re
import sys

from bus_plan import Design, read_lef, statements, unescape

PAD = re.compile(r"sg13g2_IOPad|bondpad_")


def read_nets(path):
    """Components, and each net's pins and use."""
    units = 1000.0
    components = {}
    nets = {}
    with open(path) as stream:
        section = None
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if "(" not in words:
                    sys.exit(f"{path}: unplaced component {words[1]}")
                place = words.index("(")
                components[unescape(words[1])] = (words[2], int(words[place + 1]) / units,
                                                  int(words[place + 2]) / units, words[place + 4])
            elif section == "NETS" and words[0] == "-":
                pins = []
                index = 2
                while index < len(words) and words[index] == "(":
                    pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                nets[unescape(words[1])] = (pins, use)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Longest reach from a driver to its sinks on every signal net of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--limit", type=float, default=500.0, help="longest reach allowed, um")
    parser.add_argument("--worst", type=int, default=5, help="reaches listed")
    arguments = parser.parse_args()

    sizes, directions = read_lef(arguments.lef)
    components, nets = read_nets(arguments.def_file)
    unknown = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if unknown:
        sys.exit("no LEF for " + ", ".join(unknown))
    design = Design(components, {name: (pins, []) for name, (pins, _) in nets.items()}, sizes, directions)

    # clock nets follow the tree's own rule, and a pad's nets end at the ring
    reaches = []
    skipped = {"clock": 0, "pad": 0, "undriven": 0}
    for name, (pins, use) in nets.items():
        if use in ("POWER", "GROUND"):
            continue
        if use == "CLOCK":
            skipped["clock"] += 1
            continue
        if name not in design.driver:
            skipped["undriven"] += 1
            continue
        driver = design.driver[name][0]
        if PAD.search(components[driver][0]) or any(PAD.search(components[sink][0]) for sink, _ in design.sinks[name]):
            skipped["pad"] += 1
            continue
        reach = max((design.distance(driver, sink), sink) for sink, _ in design.sinks[name]) if design.sinks[name] else (0.0, None)
        reaches.append((reach[0], name, driver, reach[1]))
    if not reaches:
        sys.exit(f"{arguments.def_file}: no signal net with a driver and sinks")

    reaches.sort(reverse=True)
    over = [reach for reach in reaches if reach[0] > arguments.limit]
    print(f"{arguments.def_file}: {len(reaches)} signal nets, {skipped['clock']} clock nets, "
          f"{skipped['pad']} pad nets and {skipped['undriven']} undriven nets not judged")
    for length, name, driver, sink in reaches[:arguments.worst]:
        print(f"  {length:.0f} um on {name} from {driver} to {sink}")
    for length, name, driver, sink in over:
        print(f"FAIL {name}: {length:.0f} um from {driver} to {sink}, over {arguments.limit:.0f} um")
    if over:
        sys.exit(1)
    print(f"pass: the longest reach is {reaches[0][0]:.0f} um (limit {arguments.limit:.0f})")


if __name__ == "__main__":
    main()
