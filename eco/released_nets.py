#!/usr/bin/env python3
"""Lists the held nets that the next routing pass may move: those that take part in the router's remaining
violations, and where a violation lies between changed nets alone, the held nets of the cells around it.
Clock nets stay held, so that the tree keeps its wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the detailed router's violation report")
parser.add_argument("routed", help="the nets that the pass routed, one a line")
parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the pass routed")
parser.add_argument("--lef", action="append", required=True, help="LEFs with the cells' sizes")
parser.add_argument("--radius", type=float, default=2.0, help="um around a violation")
args = parser.parse_args()

routed = {line.strip() for line in open(args.routed) if line.strip()}
design = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
pins = {}
clocks = set()
nets = design[design.index("\nNETS"):design.index("\nEND NETS")]
for chunk in re.split(r"\n(?=\s*- )", nets):
    words = chunk.split()
    if len(words) < 2 or words[0] != "-":
        continue
    name = words[1]
    head = re.split(r"\+\s*(?:ROUTED|USE)\b", chunk)[0]
    pins[name] = {cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    if "USE CLOCK" in chunk:
        clocks.add(name)
keep = routed | clocks | {"VDD", "VSS"}

text = open(args.report).read()
violations = text.split("violation type:")[1:]
held = set()
crowded = []
for violation in violations:
    found = re.search(r"srcs:(.*)", violation)
    box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", violation)
    if not found or not box:
        sys.exit(f"{args.report}: a violation without its sources or box")
    named = [name for kind, _, name in (source.partition(":") for source in found.group(1).split()) if kind == "net"]
    blamed = [name for name in named if name not in keep]
    held.update(blamed)
    if not blamed:
        crowded.append([float(value) for value in box.groups()])

if crowded:
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    components = design[design.index("\nCOMPONENTS"):design.index("\nEND COMPONENTS")]
    near = set()
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components):
        if master not in sizes:
            continue
        left, bottom = int(x) / units, int(y) / units
        width, height = sizes[master]
        for x_min, y_min, x_max, y_max in crowded:
            if left - args.radius <= x_max and left + width + args.radius >= x_min \
                    and bottom - args.radius <= y_max and bottom + height + args.radius >= y_min:
                near.add(name)
                break
    held.update(name for name, cells in pins.items() if name not in keep and cells & near)

if held:
    print("\n".join(sorted(held)))
print(f"{len(held)} held nets released, {len(crowded)} violations between changed nets alone", file=sys.stderr)
