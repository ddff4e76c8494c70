#!/usr/bin/env python3
"""Power of a sign-off run by unit and by clock gate.

Reads the run's power/instances.tsv, activity/activity.tcl and layout/final.v. A register's clock-pin power is its
clock rate times the energy of a clock cycle on a register of its cell that never changes, from the same run. Writes three tables: power by unit, the clock network
split by where each buffer sits, and each gate and ungated group of registers with its clocked share and the share
of cycles in which its registers change.
"""

import argparse
import collections
import re
import sys

UNITS = [
    ("u_rx_port.", "rx_port"),
    ("u_framer.", "framer"),
    ("u_sample_buffer.", "sample_buffer"),
    ("u_correlator.group[0].", "lane group 0"),
    ("u_correlator.group[1].", "lane group 1"),
    ("u_correlator.group[2].", "lane group 2"),
    ("u_correlator.group[3].", "lane group 3"),
    ("u_correlator.group[4].", "lane group 4"),
    ("u_correlator.group[5].", "lane group 5"),
    ("u_correlator.", "correlator"),
    ("u_doppler.", "doppler"),
    ("u_estimate_store.", "estimate_store"),
    ("u_interpolator.", "interpolator"),
    ("u_ob.", "output buffer"),
    ("u_tx_port.", "tx_port"),
    ("u_spi_slave.", "spi_slave"),
    ("u_regfile.", "regfile"),
]

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d|^sg13g2_dllrq|^sg13g2_dlhq|^sg13g2_sdfbbp")
GATE = re.compile(r"^sg13g2_s?lgcp_\d")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if name.startswith("u_pad_"):
        return "pads"
    if name.endswith("_reset_sync") or "_reset_sync." in name:
        return "reset synchronizers"
    return "top"


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[1], float(fields[5]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if line.startswith("foreach {objects setter}"):
                break
            found = pattern.match(line.strip())
            if not found:
                sys.exit(f"{path}: unparsed line {line!r}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity read")
    return activity


def read_netlist(path):
    instances = {}
    cell = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)$")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        found = cell.match(statement.replace("\n", " "))
        if not found:
            continue
        name = found.group(2).lstrip("\\")
        pins = {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(found.group(3))}
        instances[name] = (found.group(1), pins)
    if not instances:
        sys.exit(f"{path}: no cell instances read")
    return instances


def clock_pin_energy(rows, activity):
    """Energy of one clock cycle on each register cell's clock pin, in joules: the median power of the run's
    registers of that cell whose data and output never toggle, over their clock rate."""
    samples = collections.defaultdict(list)
    for name, (cell, power) in rows.items():
        if not FLOP.match(cell):
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0] / 2
        quiet = all(activity.get(f"{name}.{pin}", (0, 0))[0] == 0 for pin in ("D", "Q", "SCD"))
        if clock > 0 and quiet:
            samples[cell].append(power / clock)
    return {cell: sorted(values)[len(values) // 2] for cell, values in samples.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--clock", default="core_clk", help="the clock whose cycles the shares count")
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    netlist = read_netlist(f"{args.run}/layout/final.v")
    energy = clock_pin_energy(rows, activity)
    if args.clock not in activity:
        sys.exit(f"no activity on {args.clock}")
    frequency = activity[args.clock][0] / 2
    total = sum(power for _, power in rows.values())

    # drivers of each net, and the gate or root above every clock buffer
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin_name, net in pins.items():
            if pin_name in ("X", "Y", "Q", "GCLK", "Q_N", "L_HI", "L_LO") or pin_name.startswith(("A_DOUT", "B_DOUT")) or pin_name == "p2c":
                driver[net] = name
            else:
                loads[net].append((name, pin_name))

    def is_clock_buffer(name):
        return name.startswith(("clkbuf", "clkload", "clock_", "clknet")) or "clock_delay" in name

    def gate_above(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            cell, pins = netlist.get(name, ("", {}))
            if GATE.match(cell):
                return name
            if not (cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv") or cell.startswith("sg13g2_mux2")):
                return None
            net = pins.get("A", pins.get("A0"))
            if net is None or net not in driver:
                return None
            name = driver[net]
        return None

    # a combinational cell belongs to the unit of the registers, memories or pads that its output reaches
    outputs = collections.defaultdict(list)
    for net, name in driver.items():
        outputs[name].append(net)
    owner = {}

    def owner_of(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in owner:
                stack.pop()
                continue
            pending = []
            votes = collections.Counter()
            for net in outputs.get(name, []):
                for load, _ in loads.get(net, []):
                    cell = netlist[load][0]
                    if FLOP.match(cell) or GATE.match(cell) or cell.startswith(("RM_", "sg13g2_IOPad")) or unit_of(load) != "top":
                        votes[unit_of(load)] += 1
                    elif load in owner:
                        votes[owner[load]] += 1
                    elif load not in stack:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            owner[name] = votes.most_common(1)[0][0] if votes else "top"
            stack.pop()
        return owner[start]

    gates = [name for name, (cell, _) in netlist.items() if GATE.match(cell)]
    gate_of_net = {}
    for gate in gates:
        gate_of_net[netlist[gate][1]["GCLK"]] = gate

    # the gate that clocks each register, or none
    register_gate = {}
    for name, (cell, pins) in netlist.items():
        if FLOP.match(cell) or cell.startswith("RM_"):
            for pin_name in pins:
                if pin_name in CLOCK_PINS:
                    net = pins[pin_name]
                    source = driver.get(net)
                    register_gate.setdefault(name, gate_above(source) if source else None)

    # unit table
    columns = ["clock pins", "register data", "latches and gates", "combinational", "clock network", "SRAM", "pad"]
    table = collections.defaultdict(lambda: collections.Counter())
    network = collections.Counter()
    for name, (cell, power) in rows.items():
        unit = unit_of(name)
        if cell.startswith("RM_"):
            table[unit]["SRAM"] += power
        elif cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
            table["pads"]["pad"] += power
        elif GATE.match(cell):
            table[unit]["latches and gates"] += power
            network[("gate", name)] += power
        elif FLOP.match(cell):
            clocked = 0.0
            pin = f"{name}.CLK"
            if cell.startswith("sg13g2_dllrq") or cell.startswith("sg13g2_dlhq"):
                table[unit]["latches and gates"] += power
                continue
            if pin in activity and cell in energy:
                clocked = activity[pin][0] / 2 * energy[cell]
            elif pin not in activity:
                sys.exit(f"no activity on {pin}")
            else:
                sys.exit(f"no clock pin energy for {cell}")
            clocked = min(clocked, power)
            table[unit]["clock pins"] += clocked
            table[unit]["register data"] += power - clocked
        elif is_clock_buffer(name):
            gate = gate_above(name)
            if gate:
                key = ("below", gate)
                table[unit_of(gate)]["clock network"] += power
            else:
                sinks = [load for load, _ in loads.get(netlist.get(name, ("", {}))[1].get("X", ""), [])]
                leaf = sinks and all(not is_clock_buffer(s) and not GATE.match(netlist.get(s, ("", {}))[0]) for s in sinks)
                if leaf:
                    units = collections.Counter(unit_of(s) for s in sinks)
                    leaf_unit = units.most_common(1)[0][0]
                    key = ("ungated leaves", leaf_unit)
                    table[leaf_unit]["clock network"] += power
                else:
                    key = ("above the gates", "")
                    table["clock tree above the gates"]["clock network"] += power
            network[key] += power
        else:
            if unit == "top" and name in netlist:
                unit = owner_of(name)
            table[unit]["combinational"] += power

    print(f"power by unit, mW (total {total * 1e3:.3f} mW, {len(rows)} instances, clock {frequency / 1e6:.2f} MHz)")
    print("\t".join(["unit"] + columns + ["total"]))
    summed = 0.0
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        values = [table[unit][c] for c in columns]
        summed += sum(values)
        print("\t".join([unit] + [f"{v * 1e3:.3f}" for v in values] + [f"{sum(values) * 1e3:.3f}"]))
    totals = [sum(table[u][c] for u in table) for c in columns]
    print("\t".join(["total"] + [f"{v * 1e3:.3f}" for v in totals] + [f"{summed * 1e3:.3f}"]))
    if abs(summed - total) > 1e-9:
        sys.exit(f"the table adds up to {summed * 1e3:.4f} mW, not {total * 1e3:.4f}")

    print()
    print("clock network, mW")
    print("part\tcells\tpower")
    counts = collections.Counter()
    for name, (cell, _) in rows.items():
        if GATE.match(cell):
            counts[("gate", name)] += 1
        elif is_clock_buffer(name):
            gate = gate_above(name)
            if gate:
                counts[("below", gate)] += 1
    for key in sorted(network, key=lambda k: -network[k]):
        print(f"{key[0]} {key[1]}\t{counts.get(key, '')}\t{network[key] * 1e3:.3f}")
    print(f"all\t\t{sum(network.values()) * 1e3:.3f}")

    # gates and ungated groups
    print()
    print("register groups: flops, clocked share of cycles, share in which at least one flop changes (lower bound: the")
    print("busiest flop; upper bound: the sum), clock-pin and data power in mW")
    print("group\tflops\tclocked\tchanges at least\tchanges at most\tclock pins\tdata")
    groups = collections.defaultdict(list)
    for name, gate in register_gate.items():
        cell = netlist[name][0]
        if cell.startswith("RM_"):
            continue
        if gate:
            group = f"gate {gate}"
        else:
            rate = activity.get(f"{name}.CLK", (0, 0))[0] / 2
            group = f"ungated {unit_of(name)} at {rate / 1e6:.1f} MHz"
        groups[group].append(name)
    for group in sorted(groups, key=lambda g: -len(groups[g])):
        members = groups[group]
        clocked = [activity.get(f"{m}.CLK", (0, 0))[0] / 2 / frequency for m in members]
        changes = [activity.get(f"{m}.Q", (0, 0))[0] / frequency for m in members]
        pins = 0.0
        data = 0.0
        for m in members:
            cell, power = rows.get(m, ("", 0.0))
            if cell in energy:
                part = min(activity.get(f"{m}.CLK", (0, 0))[0] / 2 * energy[cell], power)
                pins += part
                data += power - part
        print(f"{group}\t{len(members)}\t{max(clocked) * 100:.1f}%\t{max(changes) * 100:.2f}%\t"
              f"{min(1.0, sum(changes)) * 100:.1f}%\t{pins * 1e3:.3f}\t{data * 1e3:.3f}")


if __name__ == "__main__":
    main()
