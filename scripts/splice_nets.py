import re
import sys

usage = """splice_nets.py INPUT_DEF ROUTED_DEF NET_LIST OUTPUT_DEF
splice_nets.py --compare INPUT_DEF OUTPUT_DEF NET_LIST"""

wiring = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
connection = re.compile(r"\( (\S+) (\S+) \)")
via_use = re.compile(r"\) (\S+)(?: N| S| E| W| FN| FS| FE| FW)?\s*$")


def read_def(path):
    with open(path) as stream:
        lines = stream.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        sys.exit(f"{path}: no single NETS section")
    entries = {}
    index = starts[0] + 1
    while index < ends[0]:
        if not lines[index].startswith("    - "):
            sys.exit(f"{path}:{index + 1}: not the start of a net: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index == ends[0]:
                sys.exit(f"{path}:{first + 1}: net without its closing semicolon")
        name = lines[first].split()[1]
        if name in entries:
            sys.exit(f"{path}: net {name} twice")
        entries[name] = (first, index + 1)
        index += 1
    vias = {}
    if any(line.startswith("VIAS ") for line in lines):
        first = next(index for index, line in enumerate(lines) if line.startswith("VIAS "))
        for line in lines[first + 1:]:
            if line.startswith("END VIAS"):
                break
            if line.lstrip().startswith("- "):
                vias[line.split()[1]] = line.strip()
    return lines, entries, vias


def split_entry(lines, first, last):
    cut = next((index for index in range(first, last) if wiring.match(lines[index])), last)
    return lines[first:cut], lines[cut:last]


def listed_nets(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f"{path}: no nets")
    return set(names)


def compare(input_path, output_path, net_list):
    # every line outside the listed nets' entries, in the same order
    listed = listed_nets(net_list)
    before, before_entries, _ = read_def(input_path)
    after, after_entries, _ = read_def(output_path)
    missing = listed - set(before_entries)
    if missing:
        sys.exit(f"{input_path}: listed nets not in NETS: {' '.join(sorted(missing))}")
    if list(before_entries) != list(after_entries):
        sys.exit(f"{output_path}: the nets differ from {input_path} in name or order")

    def masked(lines, entries):
        kept = []
        skip = {entries[name][0]: entries[name][1] for name in listed}
        index = 0
        while index < len(lines):
            if index in skip:
                kept.append((index, f"<{lines[index].split()[1]}>"))
                index = skip[index]
            else:
                kept.append((index, lines[index]))
                index += 1
        return kept

    old = masked(before, before_entries)
    new = masked(after, after_entries)
    faults = 0
    for (old_index, old_line), (new_index, new_line) in zip(old, new):
        if old_line != new_line:
            faults += 1
            if faults <= 10:
                print(f"{output_path}:{new_index + 1} differs from {input_path}:{old_index + 1}")
    if len(old) != len(new):
        faults += 1
        print(f"{output_path}: {len(new)} kept lines against {len(old)}")
    if faults:
        sys.exit(f"{output_path}: {faults} lines outside the listed nets differ")
    print(f"{output_path}: every line outside the {len(listed)} listed nets equals {input_path}")


def splice(input_path, routed_path, net_list, output_path):
    listed = listed_nets(net_list)
    lines, entries, vias = read_def(input_path)
    routed_lines, routed_entries, routed_vias = read_def(routed_path)
    replaced = {}
    for name in sorted(listed):
        if name not in entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from {input_path if name not in entries else routed_path}")
        header, _ = split_entry(lines, *entries[name])
        routed_header, routed_wiring = split_entry(routed_lines, *routed_entries[name])
        if sorted(connection.findall("".join(header))) != sorted(connection.findall("".join(routed_header))):
            sys.exit(f"net {name}: its connections differ between {input_path} and {routed_path}")
        if not routed_wiring:
            if len(connection.findall("".join(header))) > 1:
                sys.exit(f"net {name} has no wiring in {routed_path}")
            replaced[entries[name][0]] = (entries[name][1], lines[slice(*entries[name])])
            continue
        # a via that the router defined in its own session must exist as such in the input
        for line in routed_wiring:
            found = via_use.search(line.rstrip().rstrip(";").rstrip())
            if found and found.group(1) in routed_vias and routed_vias[found.group(1)] != vias.get(found.group(1)):
                sys.exit(f"net {name} uses via {found.group(1)}, which {input_path} does not define")
        text = header[:-1] + [header[-1].rstrip("\n").rstrip().removesuffix(";").rstrip() + "\n"] + routed_wiring
        replaced[entries[name][0]] = (entries[name][1], text)
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            output.extend(replaced[index][1])
            index = replaced[index][0]
        else:
            output.append(lines[index])
            index += 1
    with open(output_path, "w") as stream:
        stream.writelines(output)
    print(f"{output_path}: wiring of {len(replaced)} nets from {routed_path}")
    compare(input_path, output_path, net_list)


if len(sys.argv) == 5 and sys.argv[1] != "--compare":
    splice(*sys.argv[1:])
elif len(sys.argv) == 5:
    compare(*sys.argv[2:])
else:
    sys.exit(usage)
