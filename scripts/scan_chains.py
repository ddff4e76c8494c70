#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
PAD_IN = "sg13g2_IOPadIn"
OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for text in body.split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, instance, connections = match.group(1), name(match.group(2)), match.group(3)
        pins = {pin_name: name(net) for pin_name, net in pin.findall(connections) if net}
        instances[instance] = (master, pins)
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS:
                drivers[net] = (instance, pin_name)
    return instances, drivers


class Netlist:
    def __init__(self, path):
        self.instances, self.drivers = read_netlist(path)

    def driver(self, net):
        if net not in self.drivers:
            raise LookupError(f"net {net} has no driver")
        return self.drivers[net]

    def clock(self, net):
        """The source pad of a clock net and whether the clock arrives there inverted; test clocking selects A1."""
        inverted = False
        for _ in range(200):
            instance, _ = self.driver(net)
            master, pins = self.instances[instance]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inverted = not inverted
                net = pins["A"]
            elif CLOCK_GATE.match(master):
                net = pins["CLK"]
            elif MUX.match(master):
                net = pins["A1"]
            elif master == PAD_IN:
                return instance, inverted
            else:
                raise LookupError(f"clock net {net} is driven by {instance} ({master})")
        raise LookupError(f"clock net {net} loops")


def trace(netlist, mux, pad):
    """The chain's elements from scan input to scan output: (kind, instance, clock polarity, data inverted)."""
    master, pins = netlist.instances[mux]
    net = pins["A1"]
    elements = []
    inverted = False
    while True:
        instance, _ = netlist.driver(net)
        master, pins = netlist.instances[instance]
        if SCAN_FLOP.match(master):
            source, clock_inverted = netlist.clock(pins["CLK"])
            elements.append(("flop", instance, source, clock_inverted))
            net = pins["SCD"]
        elif LOCKUP.match(master):
            source, clock_inverted = netlist.clock(pins["GATE_N"])
            elements.append(("latch", instance, source, clock_inverted))
            net = pins["D"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins["A"]
        elif master == PAD_IN:
            if not re.fullmatch(re.escape(pad) + r"([./]u_pad)?", instance):
                raise LookupError(f"the chain to {mux} starts at {instance}, not at {pad}")
            break
        else:
            raise LookupError(f"the chain to {mux} passes {instance} ({master})")
        if len(elements) > 100000:
            raise LookupError(f"the chain to {mux} loops")
    elements.reverse()
    return elements, inverted


def shift_cycles(elements):
    """Cycles from a bit driven on the scan input, half a period before a rising edge, to the first sample of it
    at the scan output before a rising edge. Times count half periods, rising edges are even. A flop captures at
    its first edge strictly after its data arrives. A latch passes data at once while open, else when it next opens."""
    arrival = -1
    for kind, _, _, inverted in elements:
        if kind == "flop":
            parity = 1 if inverted else 0
            arrival += 1
            while arrival % 2 != parity:
                arrival += 1
        else:
            # GATE_N low: on a plain clock the latch is open from the falling edge to the rising one
            opens = 0 if inverted else 1
            if arrival % 2 != opens:
                arrival += 1
    return arrival // 2 + 1


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and gives each "
                                     "chain's length in shift cycles.")
    parser.add_argument("netlist")
    parser.add_argument("--chain", action="append", required=True, metavar="PAD:MUX",
                        help="scan input pad and scan output mux, once for each chain in order")
    parser.add_argument("--clock", default="u_pad_core_clk", help="the pad that carries scan_clk")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    flops = {instance for instance, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    chained = set()
    lines = []
    failures = []
    for index, entry in enumerate(arguments.chain):
        pad, mux = entry.split(":")
        if mux not in netlist.instances:
            failures.append(f"no scan output mux {mux}")
            continue
        try:
            elements, inverted = trace(netlist, mux, pad)
        except LookupError as error:
            failures.append(str(error))
            continue
        members = [element for element in elements if element[0] == "flop"]
        latches = len(elements) - len(members)
        for _, instance, source, _ in elements:
            if not re.fullmatch(re.escape(arguments.clock) + r"([./]u_pad)?", source):
                failures.append(f"{instance} in chain {index} is clocked from {source}")
        twice = chained & {element[1] for element in members}
        if twice:
            failures.append(f"chain {index} shares {len(twice)} flops with an earlier chain")
        chained |= {element[1] for element in members}
        falling = sum(1 for element in members if element[3])
        cycles = shift_cycles(elements)
        lines.append(f"chain {index} {pad} {mux} flops {len(members)} lockups {latches} falling {falling} "
                     f"inverted {int(inverted)} cycles {cycles}")
        print(lines[-1])
    if flops - chained:
        failures.append(f"{len(flops - chained)} of {len(flops)} scan flops are in no chain")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
