#!/usr/bin/env python3
"""Finds the nets of a layout's netlist that compute a given function of named registers.

Each net is proved by evaluating its logic cone over every value of the registers it reads, so a net is taken only
where it is exactly the function (or its complement) from any state. The result is a Tcl file of anchors.
"""

import argparse
import re
import sys

from cell_models import expression, read_library


def read_cells(liberty):
    cells = {}
    for kind, arguments, attributes, groups in read_library(liberty)[1]:
        if kind != "cell":
            continue
        pins = {}
        sequential = False
        for group, names, values, _ in groups:
            if group == "pin":
                pins[names[0]] = (values.get("direction"), values.get("function"))
            sequential = sequential or group in ("ff", "latch")
        cells[arguments[0]] = (pins, sequential)
    return cells


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master not in cells:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\].$]+)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if cells[master][0].get(pin, (None,))[0] == "output":
                drivers[net] = (name, pin)
    return instances, drivers


class Netlist:
    def __init__(self, cells, instances, drivers):
        self.cells = cells
        self.instances = instances
        self.drivers = drivers
        self.registers = {}
        for name, (master, pins) in instances.items():
            if cells[master][1]:
                self.registers.setdefault(re.sub(r"\$.*$", "", name), []).append(name)

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            sys.exit(f"eco_anchors: register {name} matches {len(found)} cells")
        return found[0]

    def inputs(self, master, pins):
        return [pins[pin] for pin, (direction, _) in self.cells[master][0].items() if direction == "input" and pin in pins]

    def leaves(self, net, limit):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            driver = self.drivers.get(current)
            if driver is None:
                return None
            master, pins = self.instances[driver[0]]
            if self.cells[master][1]:
                found.add(driver[0])
            elif not master.startswith("sg13g2_tie"):
                stack.extend(self.inputs(master, pins))
        return found

    def evaluate(self, net, values, full, cache):
        if net in cache:
            return cache[net]
        name, pin = self.drivers[net]
        master, pins = self.instances[name]
        if name in values:
            value = values[name]
        else:
            function = expression(self.cells[master][0][pin][1])
            function = function.replace("1'b1", "FULL").replace("1'b0", "0").replace("~", " FULL ^ ")
            operands = {input_pin: self.evaluate(pins[input_pin], values, full, cache)
                        for input_pin, (direction, _) in self.cells[master][0].items()
                        if direction == "input" and input_pin in pins}
            value = eval(function, {"FULL": full}, operands) & full
        cache[net] = value
        return value


def expand(register):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", register)
    if not match:
        return [register]
    base, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{index}]" for index in range(low, high + 1)]


def find(netlist, anchor):
    starts = []
    for pin_path in anchor["from"]:
        register, pin = pin_path.rsplit("/", 1)
        for name in expand(register):
            master, pins = netlist.instances.get(name) or netlist.instances[netlist.register(name)]
            starts.append(pins[pin])

    # one variable a register bit, each value of the inputs a bit of the patterns
    variables = []
    bits = {}
    for name, register in anchor["inputs"]:
        members = expand(register)
        bits[name] = [netlist.register(member) for member in members]
        variables.extend(bits[name])
    count = 1 << len(variables)
    full = (1 << count) - 1
    patterns = {cell: sum(1 << row for row in range(count) if row >> index & 1) for index, cell in enumerate(variables)}
    target = 0
    for row in range(count):
        values = {name: sum((row >> variables.index(cell) & 1) << position for position, cell in enumerate(cells))
                  for name, cells in bits.items()}
        if eval(anchor["value"], {}, values):
            target |= 1 << row

    found = {"+": [], "-": []}
    seen = set()
    frontier = [(net, 0) for net in starts]
    while frontier:
        net, depth = frontier.pop(0)
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        leaves = netlist.leaves(net, 200)
        if leaves and leaves <= set(variables):
            value = netlist.evaluate(net, patterns, full, {})
            if value == target:
                found["+"].append(net)
            elif value == full ^ target:
                found["-"].append(net)
        master, pins = netlist.instances[netlist.drivers[net][0]]
        if depth < anchor["depth"] and not netlist.cells[master][1]:
            frontier.extend((input_net, depth + 1) for input_net in netlist.inputs(master, pins))
    return found


def read_anchors(path):
    anchors = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = dict(re.findall(r"(\w+)\s*=\s*\{([^}]*)\}", line))
            anchors.append({
                "name": line.split()[0],
                "polarity": fields["polarity"].strip(),
                "from": fields["from"].split(),
                "inputs": [item.split("=", 1) for item in fields["inputs"].split()],
                "value": fields["value"].strip(),
                "depth": int(fields.get("depth", "12")),
            })
    return anchors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("anchors")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    netlist = Netlist(cells, *read_netlist(arguments.netlist, cells))
    lines = []
    missing = []
    for anchor in read_anchors(arguments.anchors):
        found = find(netlist, anchor)
        wanted = anchor["polarity"]
        other = "-" if wanted == "+" else "+"
        if found[wanted]:
            net, polarity = sorted(found[wanted])[0], wanted
        elif found[other]:
            net, polarity = sorted(found[other])[0], other
        else:
            missing.append(anchor["name"])
            continue
        print(f"{anchor['name']}: {net} ({polarity}), proved over {len(anchor['inputs'])} inputs "
              f"({len(found['+'])} equal and {len(found['-'])} complementary nets found)")
        lines.append(f"set anchors({anchor['name']}) [list {{{net}}} {'same' if polarity == wanted else 'inverted'}]")
    if missing:
        sys.exit(f"eco_anchors: no net computes {', '.join(missing)}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
