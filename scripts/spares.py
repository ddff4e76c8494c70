#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

from bus_plan import read_lef, statements, unescape

SPARE = re.compile(r"(spare\d+)_(\w+)_(\d+)$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"RM_IHPSG13_")
NOT_LOGIC = re.compile(r"sg13g2_(IOPad|Corner|Filler|fill_|decap_)|bondpad_|RM_IHPSG13_")
# inputs of a spare flop that the flow connects to the clock, the scan enable and the chain
FLOP_PINS = {"CLK", "SCE", "SCD"}


def read_layout(path):
    """Components with master, status, place and orientation; each net's pins; the rows' outline."""
    units = 1000.0
    components = {}
    nets = {}
    rows = None
    with open(path) as stream:
        section = None
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = int(words[3]) / units, int(words[4]) / units
                sites, step = int(words[7]), int(words[11]) / units
                box = (x, y, x + sites * step, y)
                rows = box if rows is None else (min(rows[0], box[0]), min(rows[1], box[1]),
                                                 max(rows[2], box[2]), max(rows[3], box[3]))
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if "(" not in words:
                    sys.exit(f"FAIL {path}: unplaced component {words[1]}")
                place = words.index("(")
                components[unescape(words[1])] = (words[2], words[place - 1], int(words[place + 1]) / units,
                                                  int(words[place + 2]) / units, words[place + 4])
            elif section == "NETS" and words[0] == "-":
                pins = []
                index = 2
                while index < len(words) and words[index] == "(":
                    pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                nets[unescape(words[1])] = pins
    if rows is None:
        sys.exit(f"FAIL {path}: no rows")
    return components, nets, rows


def read_list(path):
    listed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL {path}: line {number} is not 'name master x y orientation'")
            listed[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    if not listed:
        sys.exit(f"FAIL {path} lists no spare cell")
    return listed


class Grid:
    """Square cells over the rows' outline; a cell whose centre lies in an SRAM keep-out is closed."""

    def __init__(self, outline, keepouts, step):
        self.x0, self.y0, x1, y1 = outline
        self.step = step
        self.columns = int((x1 - self.x0) / step) + 1
        self.lines = int((y1 - self.y0) / step) + 1
        self.open = bytearray(self.columns * self.lines)
        for line in range(self.lines):
            y = self.y0 + (line + 0.5) * step
            for column in range(self.columns):
                x = self.x0 + (column + 0.5) * step
                self.open[line * self.columns + column] = not any(
                    box[0] < x < box[2] and box[1] < y < box[3] for box in keepouts)

    def node(self, x, y):
        """The open grid cell nearest a point."""
        column = min(max(int((x - self.x0) / self.step), 0), self.columns - 1)
        line = min(max(int((y - self.y0) / self.step), 0), self.lines - 1)
        for reach in range(0, max(self.columns, self.lines)):
            found = []
            for dy in range(-reach, reach + 1):
                for dx in range(-reach, reach + 1):
                    if max(abs(dx), abs(dy)) != reach:
                        continue
                    c, r = column + dx, line + dy
                    if 0 <= c < self.columns and 0 <= r < self.lines and self.open[r * self.columns + c]:
                        found.append((abs(dx) + abs(dy), r * self.columns + c))
            if found:
                return min(found)[1]
        raise ValueError("the grid has no open cell")

    def distances(self, sources):
        """Steps along open cells, up, down, left and right, from the nearest source."""
        far = len(self.open) + 1
        distance = [far] * len(self.open)
        queue = deque()
        for node in sources:
            if distance[node]:
                distance[node] = 0
                queue.append(node)
        columns = self.columns
        while queue:
            node = queue.popleft()
            next_distance = distance[node] + 1
            column = node % columns
            for neighbour in (node - columns, node + columns, node - 1 if column else -1,
                              node + 1 if column + 1 < columns else -1):
                if 0 <= neighbour < len(distance) and self.open[neighbour] and distance[neighbour] > next_distance:
                    distance[neighbour] = next_distance
                    queue.append(neighbour)
        return distance


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a placed or routed DEF against the list that "
                                     "the flow wrote at placement, their area and their reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--list", required=True, help="name, master, x, y and orientation of every spare, um")
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="rows stop this far from each SRAM, um")
    parser.add_argument("--area", type=float, default=10000.0, help="largest spare area, um2")
    parser.add_argument("--reach", type=float, default=500.0, help="largest distance to a free spare, um")
    parser.add_argument("--step", type=float, default=4.0, help="grid of the distance search, um")
    arguments = parser.parse_args()

    sizes, directions = read_lef(arguments.lef)
    components, nets, outline = read_layout(arguments.def_file)
    outline = outline[:3] + (outline[3] + sizes["sg13g2_inv_1"][1],)
    listed = read_list(arguments.list)
    failures = []

    def direction(instance, pin):
        master = components[instance][0]
        return directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin), directions.get(master, {}).get(pin))

    def centre(instance):
        master, _, x, y, orient = components[instance]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    unknown = sorted({master for master, _, _, _, _ in components.values() if master not in sizes})
    if unknown:
        sys.exit("FAIL no LEF for " + ", ".join(unknown))

    # each spare against the list
    spares = {name for name in components if SPARE.match(name)}
    if not spares:
        failures.append("no spare cell in the layout")
    for name, (master, x, y, orient) in sorted(listed.items()):
        if name not in components:
            failures.append(f"{name} is removed")
            continue
        now_master, status, now_x, now_y, now_orient = components[name]
        if now_master != master:
            failures.append(f"{name} is resized from {master} to {now_master}")
        if abs(now_x - x) > 0.0005 or abs(now_y - y) > 0.0005 or now_orient != orient:
            failures.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orient} to ({now_x:.3f}, {now_y:.3f}) {now_orient}")
        if status != "FIXED":
            failures.append(f"{name} is {status}, not FIXED")
    for name in sorted(spares - set(listed)):
        failures.append(f"{name} is not in the list that the flow wrote")

    # pins and their nets
    pin_net = defaultdict(dict)
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            pin_net[instance][pin] = net
            if direction(instance, pin) == "OUTPUT":
                driver[net] = instance

    # clusters, their tie nets and which spares are free
    clusters = defaultdict(list)
    for name in spares:
        clusters[SPARE.match(name).group(1)].append(name)
    free = defaultdict(list)
    used = []
    for cluster, members in sorted(clusters.items()):
        ties = {name for name in members if TIE.search(components[name][0])}
        for tie in sorted(ties):
            for net in pin_net[tie].values():
                outside = [instance for instance, _ in nets[net] if instance != tie and instance not in members]
                if outside:
                    failures.append(f"{cluster}: the tie net {net} of {tie} reaches {outside[0]} outside the cluster")
        for name in sorted(set(members) - ties):
            master = components[name][0]
            sequential = "sdfrbpq" in master
            for pin, kind in directions.get(master, {}).items():
                if kind != "INPUT" or (sequential and pin in FLOP_PINS):
                    continue
                net = pin_net[name].get(pin)
                source = driver.get(net)
                if net is None or source is None:
                    failures.append(f"{name}/{pin} is not driven")
                elif TIE.search(components[source][0]) and source not in ties:
                    failures.append(f"{name}/{pin} is tied by {source}, not by a tie cell of {cluster}: "
                                    f"a split cluster tie net")
            outputs = [pin for pin, kind in directions.get(master, {}).items() if kind == "OUTPUT"]
            loaded = any(len(nets.get(pin_net[name].get(pin), [])) > 1 for pin in outputs)
            # a flop is free while its D is tied, a gate while its output is open
            if driver.get(pin_net[name].get("D")) in ties if sequential else not loaded:
                free[master].append(name)
            else:
                used.append(name)

    # the clusters, their cells and the spare area
    area = 0.0
    tie_area = 0.0
    tie_cells = 0
    print(f"spares of {arguments.def_file}")
    for cluster, members in sorted(clusters.items()):
        boxes = []
        kinds = defaultdict(int)
        for name in members:
            master, _, x, y, _ = components[name]
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
            area += width * height
            kinds[master.replace("sg13g2_", "")] += 1
            if TIE.search(master):
                tie_area += width * height
                tie_cells += 1
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        content = ", ".join(f"{kind}" + (f" x{count}" if count > 1 else "") for kind, count in sorted(kinds.items()))
        taken = [name for name in members if name in used]
        print(f"  {cluster} ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}): {len(members)} cells, {content}"
              + (f"; used: {', '.join(taken)}" if taken else ""))
    ties_outside = sum(1 for name, (master, _, _, _, _) in components.items() if TIE.search(master) and name not in spares)
    print(f"{len(clusters)} clusters, {len(spares)} cells, {area:.1f} um2 (limit {arguments.area:.0f}), "
          f"{tie_cells} tie cells of {tie_area:.1f} um2 among them; {ties_outside} tie cells outside the clusters")
    if area > arguments.area:
        failures.append(f"the spares take {area:.1f} um2, over {arguments.area:.0f}")

    # the route from each cell of the logic to the nearest free spare of each kind, around the SRAM keep-outs
    halo_x, halo_y = arguments.halo
    keepouts = []
    for name, (master, _, x, y, orient) in components.items():
        if MACRO.match(master):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            keepouts.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    grid = Grid(outline, keepouts, arguments.step)
    logic = [name for name, (master, _, _, _, _) in components.items() if name not in spares and not NOT_LOGIC.match(master)]
    logic_nodes = [(grid.node(*centre(name)), name) for name in logic]
    kinds = sorted({components[name][0] for name in spares if not TIE.search(components[name][0])})
    print(f"largest route from a cell of the logic ({len(logic)} cells) to a free spare, around the SRAM keep-outs "
          f"on a {arguments.step:g} um grid:")
    searched = {}
    for master in kinds:
        if not free[master]:
            failures.append(f"no free {master}")
            continue
        sources = tuple(sorted(grid.node(*centre(name)) for name in free[master]))
        if sources not in searched:
            searched[sources] = grid.distances(sources)
        distance = searched[sources]
        steps, worst = max((distance[node], name) for node, name in logic_nodes)
        reach = steps * grid.step
        x, y = centre(worst)
        print(f"  {master}: {reach:.0f} um from {worst} at ({x:.0f}, {y:.0f}), {len(free[master])} free")
        if steps > len(grid.open):
            failures.append(f"{worst} has no route to a free {master}")
        elif reach > arguments.reach:
            failures.append(f"{master}: {reach:.0f} um from {worst}, over {arguments.reach:.0f} um")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("spares: pass")


if __name__ == "__main__":
    main()
