#!/usr/bin/env python3
# port A of the output buffer takes its enables and address one cycle late, through a flop on each pin,
# so every tap is written 9 cycles after its read and the netlist latency check must fail
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

macro = re.search(r"RM_IHPSG13_2P_512x32_c2_bm_bist\s+\\u_ob\.u_mem\s+\(([^;]*)\);", text)
if not macro:
    sys.exit(f"{source}: no output buffer macro u_ob.u_mem")
body = macro.group(1)
clock = re.search(r"\.A_CLK\(([^()]*)\)", body)
if not clock:
    sys.exit(f"{source}: the output buffer's A_CLK is not connected")

flops = []


def delayed(net):
    net = net.strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
        return net
    name = f"latency_case_{len(flops)}"
    flops.append(f"  wire {name};\n  sg13g2_dfrbpq_1 {name}_reg (.CLK({clock.group(1).strip()}), .RESET_B(1'b1), "
                 f".D({net}), .Q({name}));\n")
    return name


def late_pin(match):
    pin, value = match.group(1), match.group(2)
    if value.strip().startswith("{"):
        nets = [delayed(net) for net in value.strip()[1:-1].split(",")]
        return f".{pin}({{{', '.join(nets)}}})"
    return f".{pin}({delayed(value)})"


late = re.sub(r"\.(A_MEN|A_WEN|A_REN|A_ADDR)\(([^()]*)\)", late_pin, body)
if len(flops) < 10:
    sys.exit(f"{source}: only {len(flops)} pins of port A found")
start = macro.start(1)
with open(target, "w") as stream:
    stream.write(text[:macro.start()] + "".join(flops) + text[macro.start():start] + late + text[macro.end(1):])
print(f"port A of u_ob.u_mem delayed by {len(flops)} flops on {clock.group(1).strip()}")
