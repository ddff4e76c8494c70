#!/usr/bin/env python3
# the gate in front of one register file flop becomes its complement in the reference netlist, so that the
# expected next state of that flop is inverted in every pattern and the capture check must name it. The flop is
# one on the ungated clock, which every capture pattern clocks
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

opposite = {"and": "nand", "nand": "and", "or": "nor", "nor": "or", "xor": "xnor", "xnor": "xor",
            "a21o": "a21oi", "a21oi": "a21o", "buf": "inv", "inv": "buf"}
cell = re.compile(r"^(\s*)sg13g2_(and|nand|or|nor|xor|xnor|a21oi|a21o|buf|inv)(\d?)_(\d+)(\s+(\S+)\s*\(([^;]*)\);)",
                  re.M)


def uses(net):
    if net.startswith("\\"):
        return len(re.findall(re.escape(net) + r"(?=\s)", text))
    return len(re.findall(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", text))


flops = re.findall(r"sg13g2_dfrbpq_\d+\s+(\\u_regfile\.\S+)\s*\(([^;]*)\);", text)
gated = set(re.findall(r"sg13g2_slgcp_\d+\s+\S+\s*\([^;]*\.GCLK\(\s*(\S+)\s*\)", text))
flops = [(flop, pins) for flop, pins in flops if re.search(r"\.CLK\(\s*(\S+)\s*\)", pins).group(1) not in gated]
gates = {}
for match in cell.finditer(text):
    output = re.search(r"\.[XY]\(\s*(\S+)\s*\)", match.group(7))
    if output:
        gates[output.group(1)] = match
for flop, pins in sorted(flops):
    data = re.search(r"\.D\(\s*(\S+)\s*\)", pins)
    # the net is declared, driven and read by this flop alone
    if data and data.group(1) in gates and uses(data.group(1)) == 3:
        driver = gates[data.group(1)]
        break
else:
    sys.exit(f"{source}: no register file flop is fed by a gate that has a complement")

kind = driver.group(2)
pin = ".Y(" if kind.startswith("n") or kind in ("xnor", "a21oi", "inv") else ".X("
other = ".X(" if pin == ".Y(" else ".Y("
changed = (driver.group(1) + f"sg13g2_{opposite[kind]}{driver.group(3)}_{driver.group(4)}"
           + driver.group(5).replace(pin, other, 1))
with open(target, "w") as stream:
    stream.write(text[:driver.start()] + changed + text[driver.end():])
print(f"{flop[1:]} {driver.group(6)} changed from sg13g2_{kind}{driver.group(3)}_{driver.group(4)} "
      f"to sg13g2_{opposite[kind]}{driver.group(3)}_{driver.group(4)}")
