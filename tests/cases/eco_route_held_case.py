import os
import random
import re
import sys

# Writes the held-net routing case from a routed DEF: 60 signal nets of the register file lose their wiring
# and are listed for routing, and with "strip-unfilled" the fill cells go too.  With "alter", one held net
# of a DEF gets one segment moved, for the comparison's bad input.  With "block", a held net gets a Metal1
# patch over the cell of the first listed net's first pin, which no routing of that net can clear.
usage = "eco_route_held_case.py strip|strip-unfilled|alter|block SOURCE_DEF TARGET_DEF NET_LIST"
if len(sys.argv) != 5 or sys.argv[1] not in ("strip", "strip-unfilled", "alter", "block"):
    sys.exit(usage)
mode, source, target, net_list = sys.argv[1:]

with open(source) as stream:
    lines = stream.readlines()
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

entries = []
index = start + 1
while index < end:
    first = index
    while not lines[index].rstrip().endswith(";"):
        index += 1
    entries.append((first, index + 1))
    index += 1

wiring = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
connection = re.compile(r"\( (\S+) (\S+) \)")


def header_end(first, last):
    return next((index for index in range(first, last) if wiring.match(lines[index])), last)


def name_of(first):
    return lines[first].split()[1]


if mode.startswith("strip"):
    candidates = []
    for first, last in entries:
        cut = header_end(first, last)
        header = "".join(lines[first:cut])
        pins = connection.findall(header)
        if cut == last or "+ USE SIGNAL" not in header or not 2 <= len(pins) <= 8:
            continue
        instances = [instance for instance, _ in pins]
        if "PIN" in instances or any(".u_pad" in name or ".u_mem" in name for name in instances):
            continue
        if any(name.startswith("u_regfile.") for name in instances):
            candidates.append((name_of(first), first, last, cut))
    chosen = random.Random(12).sample(sorted(candidates), 60)
    stripped = {first: (last, cut) for _, first, last, cut in chosen}
    output = lines[:start]
    index = start
    while index < len(lines):
        if index in stripped:
            last, cut = stripped[index]
            output.extend(lines[index:cut - 1])
            output.append(lines[cut - 1].rstrip("\n").rstrip() + " ;\n")
            index = last
        else:
            output.append(lines[index])
            index += 1
    if mode == "strip-unfilled":
        filler = re.compile(r"^    - \S+ sg13g2_fill_\d+ ")
        fillers = sum(1 for line in output if filler.match(line))
        output = [line for line in output if not filler.match(line)]
        first = next(index for index, line in enumerate(output) if line.startswith("COMPONENTS "))
        count = int(output[first].split()[1]) - fillers
        output[first] = f"COMPONENTS {count} ;\n"
        print(f"{fillers} fill cells removed")
    with open(target, "w") as stream:
        stream.writelines(output)
    with open(net_list, "w") as stream:
        stream.writelines(f"{name}\n" for name, *_ in sorted(chosen))
    print(f"{len(chosen)} of {len(candidates)} register file nets stripped")
elif mode == "block":
    listed = open(net_list).read().split()
    by_name = {name_of(first): (first, last) for first, last in entries}
    instance = connection.findall(lines[by_name[listed[0]][0]])[0][0]
    placed = next(line for line in lines if line.startswith(f"    - {instance} "))
    master = placed.split()[2]
    x, y = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", placed).groups()
    cells = open(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")).read()
    width = float(re.search(rf"MACRO {master}\n.*?SIZE ([\d.]+) BY", cells, re.S).group(1))
    held = next((first, last) for first, last in entries
                if name_of(first) not in listed and header_end(first, last) < last)
    last = held[1] - 1
    patch = f"      NEW Metal1 ( {x} {y} ) RECT ( 0 400 {round(width * 1000)} 3380 ) ;\n"
    lines[last] = lines[last].rstrip("\n").rstrip().removesuffix(";").rstrip() + "\n" + patch
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"{name_of(held[0])}: Metal1 patch over {instance} ({master}), a cell of {listed[0]}")
else:
    listed = set(open(net_list).read().split())
    for first, last in entries:
        cut = header_end(first, last)
        name = name_of(first)
        found = re.search(r"\( (\d+) (\d+) \) \( \* (\d+) \)", lines[cut]) if cut < last else None
        if name in listed or found is None:
            continue
        x = int(found.group(1)) + 480
        lines[cut] = lines[cut][:found.start(1)] + str(x) + lines[cut][found.end(1):]
        with open(target, "w") as stream:
            stream.writelines(lines)
        print(f"{name}: first segment moved by 480 in x")
        break
    else:
        sys.exit(f"{source}: no held net with a vertical first segment")
