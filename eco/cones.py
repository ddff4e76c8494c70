#!/usr/bin/env python3
"""Writes the edits that carry the changed registers' fan-in cones of a new synthesized netlist into a layout.

The new netlist's registers pair with the layout's by name. A register is changed when it is new, or when its
cone in the new netlist reaches a new register's output; its cone is copied gate by gate under new names, and
ends at the outputs of registers, pads and SRAMs, and at nets that an unchanged register's input pin shares in
both netlists. The edits are written as lines of a small command set that the ECO stage reads:

    cell NAME MASTER          a new instance
    net NAME                  a new net
    join NET INSTANCE PIN     connects a pin
    cut INSTANCE PIN          disconnects a pin of a layout cell
"""
import argparse
import collections
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[unescape(name)] = (master, pins)
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_liberty_pins(paths):
    """Pin directions of each cell, and whether the cell holds state."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
    return directions, sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="the resynthesized netlist")
    parser.add_argument("layout", help="the layout's netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-swap", action="append", default=[], help="MASTER=SCAN_MASTER")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty_pins(args.liberty)
    scan_swap = dict(item.split("=") for item in args.scan_swap)
    new = read_netlist(args.new)
    layout = read_netlist(args.layout)

    def kind(master):
        if master not in directions:
            return "block"
        if master in sequential:
            return "register"
        if master.startswith("sg13g2_tie"):
            return "tie"
        return "gate"

    def outputs(master):
        return [pin for pin, way in directions.get(master, {}).items() if way == "output"]

    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if kind(master) == "block" or pin in outputs(master):
                if kind(master) != "block" or net not in drivers:
                    drivers[net] = (name, pin)

    registers = [name for name, (master, _) in new.items() if kind(master) == "register"]
    added = sorted(name for name in registers if name not in layout)
    for name in added:
        if new[name][0] not in scan_swap:
            sys.exit(f"new register {name} ({new[name][0]}) has no scan twin")

    # a register's data cone in the new netlist, up to registers, pads and SRAMs
    def cone(net, seen):
        if net in seen or net not in drivers:
            return
        seen.add(net)
        name, _ = drivers[net]
        master, pins = new[name]
        if kind(master) != "gate" and kind(master) != "tie":
            return
        for pin, inner in pins.items():
            if pin not in outputs(master):
                cone(inner, seen)

    def reaches_new(name):
        master, pins = new[name]
        seen = set()
        for pin, net in pins.items():
            if pin not in outputs(master) and pin != "CLK":
                cone(net, seen)
        return any(drivers.get(net, (None,))[0] in added for net in seen)

    changed = added + sorted(name for name in registers if name in layout and reaches_new(name))

    # nets that an unchanged register's input pin shares in both netlists map to the layout's net
    shared = {}
    changed_set = set(changed)
    for name in registers:
        if name in changed_set or name not in layout:
            continue
        master, pins = new[name]
        layout_pins = layout[name][1]
        for pin, net in pins.items():
            if pin not in outputs(master) and pin != "CLK" and pin in layout_pins:
                shared.setdefault(net, layout_pins[pin])

    edits = []
    copies = {}
    net_names = {}
    counts = collections.Counter()

    def layout_net(net):
        """The layout's net that carries the new netlist's net, copying its driver if need be."""
        if net in net_names:
            return net_names[net]
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"net {net} has no driver in the new netlist")
        name, pin = driver
        master, pins = new[name]
        if name in added:
            target = f"{args.prefix}q_{len(net_names)}"
            edits.append(f"net {target}")
            edits.append(f"join {{{target}}} {{{name}}} {pin}")
        elif kind(master) in ("register", "block"):
            if name not in layout or pin not in layout[name][1]:
                sys.exit(f"{name}/{pin} is missing from the layout")
            target = layout[name][1][pin]
        elif net in shared:
            target = shared[net]
            counts["shared"] += 1
        else:
            inputs = {inner_pin: layout_net(inner) for inner_pin, inner in sorted(pins.items())
                      if inner_pin not in outputs(master)}
            copy = f"{args.prefix}g_{len(copies)}"
            copies[name] = copy
            counts[kind(master)] += 1
            target = f"{args.prefix}n_{len(net_names)}"
            edits.append(f"cell {copy} {master}")
            edits.append(f"net {target}")
            edits.append(f"join {{{target}}} {copy} {pin}")
            net_names[net] = target
            for inner_pin, inner in inputs.items():
                edits.append(f"join {{{inner}}} {copy} {inner_pin}")
            return target
        net_names[net] = target
        return target

    for name in added:
        edits.append(f"cell {{{name}}} {scan_swap[new[name][0]]}")
    for name in changed:
        master, pins = new[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs(master) or pin == "CLK":
                continue
            target = layout_net(net)
            if name not in added:
                edits.append(f"cut {{{name}}} {pin}")
            edits.append(f"join {{{target}}} {{{name}}} {pin}")

    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        out.write(f"registers added {len(added)}\n")
        out.write(f"registers changed {len(changed) - len(added)}\n")
        out.write(f"cone gates {counts['gate']}\n")
        out.write(f"cone ties {counts['tie']}\n")
        out.write(f"cone nets taken from unchanged registers' pins {counts['shared']}\n")
        for name in changed:
            out.write(f"register {name} {'added' if name in added else 'changed'}\n")
    print(open(args.report).read().split("register ", 1)[0], end="")


if __name__ == "__main__":
    main()
