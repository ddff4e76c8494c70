#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Port list of a netlist's top module, one bit a line, and a board netlist that "
                                             "instantiates that module with every port on a board net of its name.")
parser.add_argument("netlist")
parser.add_argument("--top", default="yildun")
parser.add_argument("--ports", required=True)
parser.add_argument("--board", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()
module = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"{arguments.netlist}: no module {arguments.top}")
names = [name.strip() for name in module.group(1).split(",")]
declared = {}
for kind, width, body in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(2), re.M):
    for name in body.split(","):
        declared[name.strip()] = (kind, width.strip())
missing = [name for name in names if name not in declared]
if missing:
    sys.exit(f"{arguments.netlist}: ports without a direction: {' '.join(missing)}")

bits = []
for name in names:
    kind, width = declared[name]
    if width:
        high, low = (int(value) for value in width[1:-1].split(":"))
        step = -1 if high >= low else 1
        bits += [(f"{name}[{index}]", kind) for index in range(high, low + step, step)]
    else:
        bits.append((name, kind))
with open(arguments.ports, "w") as stream:
    for name, kind in sorted(bits):
        stream.write(f"{name} {kind}\n")

with open(arguments.board, "w") as stream:
    stream.write(f"module {arguments.top}_board ({', '.join(names)});\n")
    for name in names:
        kind, width = declared[name]
        stream.write(f"  {kind} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    stream.write(f"  {arguments.top} u_chip (\n    {connections});\nendmodule\n")
print(f"{len(names)} ports, {len(bits)} bits")
