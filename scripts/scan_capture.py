#!/usr/bin/env python3
"""Maps the final netlist's scan chains onto the flops of a reference netlist without scan, for the capture check.

Its outputs are generated: build them again from the netlists, never edit them.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import BUFFER, INVERTER, LOCKUP, PAD_IN, SCAN_FLOP, Netlist, shift_cycles  # noqa: E402

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
DECLARATIONS = ("input", "output", "inout", "wire")
CONSTANT = r"\d+'[bB][01]+"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|" + CONSTANT + r"|[{},]")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_reference(path):
    """Every cell of a flat netlist with the bits on each pin; any statement that cannot be read is an error."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    start = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path} holds no module")
    body = text[text.index(");", start.end()) + 2:text.rindex("endmodule")]
    statement = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    instances = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry or entry.split()[0] in DECLARATIONS:
            continue
        match = statement.match(entry)
        if not match:
            raise ValueError(f"{path}: cannot read '{entry[:80]}'")
        master, instance, connections = match.group(1), bare(match.group(2)), match.group(3)
        pins = {}
        for pin, value in connection.findall(connections):
            value = value.strip()
            tokens = TOKEN.findall(value)
            if TOKEN.sub("", value).strip():
                raise ValueError(f"{path}: cannot read pin {pin} of {instance}: {value[:80]}")
            pins[pin] = [re.sub(r"\s+", "", bare(token)) for token in tokens if token not in "{},"]
        if re.sub(connection, "", connections).replace(",", "").strip():
            raise ValueError(f"{path}: cannot read the connections of {instance}")
        instances[instance] = (master, pins)
    return start.group(1), instances


def sram_fed(instances):
    """The flops that an SRAM read reaches within one clock, through logic, clock gates and muxes."""
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    drivers[bit] = instance
    undriven = set()
    sources = {}

    def inputs(instance):
        if instance not in sources:
            found = []
            for pin, bits in instances[instance][1].items():
                if pin in OUTPUTS or pin == "pad":
                    continue
                for bit in bits:
                    if re.fullmatch(CONSTANT, bit):
                        continue
                    if bit in drivers:
                        found.append(drivers[bit])
                    else:
                        undriven.add(bit)
            sources[instance] = found
        return sources[instance]

    def end(instance):
        master = instances[instance][0]
        if SRAM.match(master):
            return True
        if FLOP.match(master) or master == PAD_IN or TIE.match(master):
            return False
        return None

    # depth first without recursion, since adder chains run deeper than Python's stack
    result = {}
    opened = set()
    stack = []

    def enter(instance):
        kind = end(instance)
        if kind is not None:
            result[instance] = kind
        else:
            opened.add(instance)
            stack.append((instance, iter(inputs(instance))))

    for instance in [name for name, (master, _) in instances.items() if FLOP.match(master)]:
        for source in inputs(instance):
            if source not in result:
                enter(source)
            while stack:
                node, pending = stack[-1]
                for following in pending:
                    if following in result:
                        continue
                    if following in opened:
                        raise ValueError(f"combinational loop through {following}")
                    enter(following)
                    break
                else:
                    result[node] = any(result[item] for item in inputs(node))
                    opened.discard(node)
                    stack.pop()
    if undriven:
        raise ValueError(f"{len(undriven)} nets have no driver, the first {sorted(undriven)[0]}")
    return {instance for instance, (master, _) in instances.items()
            if FLOP.match(master) and any(result[source] for source in inputs(instance))}


def trace(netlist, mux, pad):
    """The chain from scan input to scan output as (kind, instance, clock inverted, input inverted), and whether
    the scan output mux sees the last element inverted."""
    _, pins = netlist.instances[mux]
    net = pins["A1"]
    elements = []
    inverted = False
    while True:
        instance, pin = netlist.driver(net)
        master, pins = netlist.instances[instance]
        if SCAN_FLOP.match(master) or LOCKUP.match(master):
            if pin == "Q_N":
                inverted = not inverted
            if SCAN_FLOP.match(master):
                _, clock_inverted = netlist.clock(pins["CLK"])
                kind, net = "flop", pins["SCD"]
            else:
                _, clock_inverted = netlist.clock(pins["GATE_N"])
                kind, net = "latch", pins["D"]
            if elements:
                elements[-1][3] = inverted
            else:
                output_inverted = inverted
            elements.append([kind, instance, clock_inverted, False])
            inverted = False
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
    if not elements:
        raise LookupError(f"the chain to {mux} is empty")
    elements[-1][3] = inverted
    elements.reverse()
    return elements, output_inverted


def tied(netlist, net):
    """The value of a net that a tie cell drives, else None."""
    if net is None or net not in netlist.drivers:
        return None
    instance, _ = netlist.drivers[net]
    kind = TIE.match(netlist.instances[instance][0])
    return None if kind is None else int(kind.group(1) == "hi")


def flip(label, inverted):
    return (label[0], label[1], label[2] ^ inverted) if inverted and label[0] != "x" else label


def shift_capture(elements, output_inverted, schedule):
    """Values in each element, edge by edge, as labels: ("scan", cycle, inverted) for the scan input bit driven
    in that cycle, ("capture", flop, inverted) for a flop's value taken with scan_en low, ("x", "", 0) unknown.

    Cycle k drives scan_en and the scan input after rising edge 2k, in half periods, and they hold for falling
    edge 2k + 1 and rising edge 2k + 2. At an edge every flop clocked on it takes the settled value before it,
    and a latch then follows its input through the half period in which its gate is open. The scan output is
    sampled at the end of each cycle, before rising edge 2k + 2. Returns the flops' values after each rising
    edge and the samples, by cycle."""
    unknown = ("x", "", 0)
    captures = [("capture", name, 0) for _, name, _, _ in elements]

    # stretches of flops on one edge that pass their input on as it is, shifted as slices
    runs = {0: [], 1: []}
    for index, (kind, _, clock_inverted, inverted) in enumerate(elements):
        if kind != "flop":
            continue
        parity = int(clock_inverted)
        last = runs[parity][-1] if runs[parity] else None
        if last and last[1] == index and not inverted and not last[2]:
            runs[parity][-1] = (last[0], index + 1, False)
        else:
            runs[parity].append((index, index + 1, bool(inverted)))
    # a latch gated by a plain clock is open while the clock is low, after a falling edge
    latches = {parity: [(index, inverted) for index, (kind, _, clock_inverted, inverted) in enumerate(elements)
                        if kind == "latch" and parity == int(not clock_inverted)] for parity in (0, 1)}

    values = [unknown] * len(elements)
    states = []
    samples = []
    for edge in range(2 * len(schedule) + 1):
        enable, scan_in = schedule[(edge - 1) // 2] if edge > 0 else (1, unknown)
        before = values
        values = list(before)
        for start, stop, inverted in runs[edge % 2]:
            if not enable:
                values[start:stop] = captures[start:stop]
            elif inverted:
                values[start] = flip(before[start - 1] if start else scan_in, True)
            elif start:
                values[start:stop] = before[start - 1:stop - 1]
            else:
                values[0] = scan_in
                values[1:stop] = before[0:stop - 1]
        scan_in = schedule[edge // 2][1] if edge // 2 < len(schedule) else unknown
        for index, inverted in latches[edge % 2]:
            values[index] = flip(values[index - 1] if index else scan_in, inverted)
        if edge % 2 == 0:
            states.append(values)
        else:
            samples.append(flip(values[-1], output_inverted))
    return states, samples


def main():
    parser = argparse.ArgumentParser(description="Prepares the scan capture simulation of a final netlist "
                                     "against a reference netlist without scan.")
    parser.add_argument("netlist", help="the final netlist, with scan chains")
    parser.add_argument("--reference", required=True, help="the synthesized netlist before scan")
    parser.add_argument("--chain", action="append", required=True, metavar="PAD:MUX",
                        help="scan input pad and scan output mux, once for each chain in order")
    parser.add_argument("--output", required=True, help="folder for the reference, tasks and map")
    arguments = parser.parse_args()

    failures = []
    netlist = Netlist(arguments.netlist)
    chains = []
    for entry in arguments.chain:
        pad, mux = entry.split(":")
        if mux not in netlist.instances:
            failures.append(f"no scan output mux {mux}")
            continue
        try:
            chains.append(trace(netlist, mux, pad))
        except LookupError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)

    try:
        module, reference = read_reference(arguments.reference)
        masked = sram_fed(reference)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    scan_flops = {instance for instance, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    reference_flops = {instance for instance, (master, _) in reference.items() if FLOP.match(master)}
    chained = [element[1] for elements, _ in chains for element in elements if element[0] == "flop"]
    if len(set(chained)) != len(chained):
        failures.append("a flop stands in two chains")
    if set(chained) != scan_flops:
        failures.append(f"{len(scan_flops - set(chained))} scan flops are in no chain")

    # a flop that the layout added with its D and reset on tie cells, a spare, captures its D
    constants = {}
    for name in set(chained) - reference_flops:
        pins = netlist.instances[name][1]
        value = tied(netlist, pins.get("D"))
        if value is not None and tied(netlist, pins.get("RESET_B")) == 1:
            constants[name] = value
    if set(chained) - set(constants) != reference_flops:
        missing = sorted(set(chained) - set(constants) - reference_flops)
        extra = sorted(reference_flops - set(chained))
        failures.append(f"the chains and the reference differ in their flops: {len(missing)} not in the reference"
                        f"{' (' + missing[0] + ')' if missing else ''}, {len(extra)} of the reference in no chain"
                        f"{' (' + extra[0] + ')' if extra else ''}")

    # one pattern: load, one capture cycle with scan_en low, and the unload
    length = max(shift_cycles([(kind, name, None, clock) for kind, name, clock, _ in elements])
                 for elements, _ in chains)
    index = {name: number for number, name in enumerate(chained)}
    loads = {}
    unloads = []
    lines = []
    for number, (elements, output_inverted) in enumerate(chains):
        schedule = [(1, ("scan", cycle, 0)) for cycle in range(length)] + [(0, ("scan", length, 0))] + \
            [(1, ("scan", length + 1 + cycle, 0)) for cycle in range(length)]
        states, samples = shift_capture(elements, output_inverted, schedule)
        loaded = states[length]
        flops = [position for position, element in enumerate(elements) if element[0] == "flop"]
        unknown = [elements[position][1] for position in flops if loaded[position][0] != "scan"]
        if unknown:
            failures.append(f"chain {number}: {len(unknown)} flops hold no scan bit at the capture, "
                            f"the first {unknown[0]}")
            continue
        for position in flops:
            loads[elements[position][1]] = (number, loaded[position][1], loaded[position][2])
        seen = set()
        cycles = 0
        shifted = 0
        for cycle in range(length):
            label = samples[length + 1 + cycle]
            if label[0] == "capture":
                unloads.append((number, cycle, "capture", index[label[1]], label[2]))
                seen.add(label[1])
                cycles = cycle + 1
            elif label[0] == "scan" and label[1] <= length:
                unloads.append((number, cycle, "scan", label[1], label[2]))
                shifted += 1
                cycles = cycle + 1
            elif label[0] == "x":
                failures.append(f"chain {number}: unload cycle {cycle} shows an unknown value")
                break
        unseen = [elements[position][1] for position in flops if elements[position][1] not in seen]
        if unseen:
            failures.append(f"chain {number}: {len(unseen)} captured flops never reach the scan output, "
                            f"the first {unseen[0]}")
        falling = sum(1 for element in elements if element[0] == "flop" and element[2])
        fed = sum(1 for position in flops if elements[position][1] in masked)
        spare = sum(1 for position in flops if elements[position][1] in constants)
        latches = len(elements) - len(flops)
        lines.append(f"chain {number}: {len(flops)} flops ({falling} falling-edge, {spare} with D and reset tied), "
                     f"{latches} lockup latches; unloaded in {cycles} cycles, {shifted} loaded bits shifted out again; "
                     f"{fed} flops fed by SRAM reads")
    unload = max((cycle for _, cycle, _, _, _ in unloads), default=-1) + 1
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    for line in lines:
        print(line)

    os.makedirs(arguments.output, exist_ok=True)
    with open(arguments.reference) as stream:
        text = stream.read()
    text, count = re.subn(r"^module\s+" + re.escape(module) + r"\b", "module yildun_reference", text,
                          count=1, flags=re.M)
    if count != 1:
        print(f"FAIL no module {module} to rename")
        sys.exit(1)
    with open(os.path.join(arguments.output, "reference.v"), "w") as stream:
        stream.write("// generated by scripts/scan_capture.py from " + arguments.reference + "\n" + text)

    with open(os.path.join(arguments.output, "scan_capture_flops.svh"), "w") as stream:
        stream.write("// generated by scripts/scan_capture.py: the flops in chain order\n")
        stream.write(f"localparam int FLOPS = {len(chained)};\n\n")
        stream.write("task automatic load_reference(input bit state[FLOPS]);\n")
        for number, name in enumerate(chained):
            if name not in constants:
                stream.write(f"  reference.\\{name} .IQ = state[{number}];\n")
                stream.write(f"  reference.\\{name} .IQN = ~state[{number}];\n")
        stream.write("endtask\n\ntask automatic read_reference(output logic state[FLOPS]);\n")
        for number, name in enumerate(chained):
            if name in constants:
                stream.write(f"  state[{number}] = 1'b{constants[name]};\n")
            else:
                stream.write(f"  state[{number}] = reference.\\{name} .Q;\n")
        stream.write("endtask\n\ntask automatic read_final(output logic state[FLOPS]);\n")
        for number, name in enumerate(chained):
            stream.write(f"  state[{number}] = dut.\\{name} .Q;\n")
        stream.write("endtask\n")

    with open(os.path.join(arguments.output, "scan_capture.map"), "w") as stream:
        stream.write(f"chains {len(chains)} flops {len(chained)} load {length} unload {unload}\n")
        for name in chained:
            chain, cycle, inverted = loads[name]
            stream.write(f"flop {name} {chain} {cycle} {inverted} {int(name in masked)}\n")
        for chain, cycle, kind, source, inverted in unloads:
            stream.write(f"{kind} {chain} {cycle} {source} {inverted}\n")
    print(f"{len(chained)} flops, {len(masked)} fed by SRAM reads, {len(constants)} with D and reset tied; "
          f"load {length} cycles, unload {unload}")


if __name__ == "__main__":
    main()
