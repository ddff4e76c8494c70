#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys


def read_technology(path):
    """Routing and cut layers in order, with each one's DC limit in mA per um of width or per cut."""
    with open(path) as stream:
        text = stream.read()
    layers = []
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1(?=\s)", text, flags=re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            value = density.group(1).split()
            if len(value) != 1:
                raise ValueError(f"{name}: only a single DCCURRENTDENSITY value is understood, not {' '.join(value)}")
            limits[name] = float(value[0])
    return layers, limits


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, flags=re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_design(path, nets, layers, technology_vias):
    """The nets' wires as (net, layer, x1, y1, x2, y2, width), their vias as (net, x, y, lower layer, upper layer,
    cuts, half width, half height), the instance pins on each net, and the placed instances, in microns."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    routing = [name for name, kind in layers if kind == "ROUTING"]

    def via_layers(first, second):
        a, b = sorted((routing.index(first), routing.index(second)))
        return routing[a], routing[b]

    vias = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        rows = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if stack:
            rows, columns = (int(rows.group(1)), int(rows.group(2))) if rows else (1, 1)
            cut = [float(value) / units for value in re.search(r"CUTSIZE\s+(\S+)\s+(\S+)", statement).groups()]
            spacing = [float(value) / units for value in re.search(r"CUTSPACING\s+(\S+)\s+(\S+)", statement).groups()]
            enclosure = [float(value) / units for value in re.search(r"ENCLOSURE\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", statement).groups()]
            half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = (*via_layers(stack.group(1), stack.group(2)), rows * columns, half_width, half_height)
        else:
            rectangles = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
            metals = sorted({entry[0] for entry in rectangles if entry[0] in routing}, key=routing.index)
            cuts = [entry for entry in rectangles if entry[0] not in routing]
            corners = [float(value) / units for entry in rectangles for value in entry[1:]]
            half_width = max(abs(value) for value in corners[0::2])
            half_height = max(abs(value) for value in corners[1::2])
            vias[name] = (metals[0], metals[-1], len(cuts), half_width, half_height)
    for name, definition in technology_vias.items():
        vias.setdefault(name, definition)

    wires = []
    placed = []
    pins = {}
    for statement in statements(text, "SPECIALNETS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[1] not in nets:
            continue
        net = words[1]
        header = statement.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            pins.setdefault(net, []).append((instance, pin))
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                index += 3
                previous = None
                while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                    if words[index] == "+":
                        if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                            index += 3
                            continue
                        break
                    if words[index] == "(":
                        x = previous[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                        y = previous[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                        close = words.index(")", index)
                        if previous is not None and width > 0:
                            wires.append((net, layer, *previous, x, y, width))
                        previous = (x, y)
                        index = close + 1
                    elif words[index] in vias and previous is not None:
                        placed.append((net, *previous, *vias[words[index]]))
                        index += 1
                    else:
                        index += 1
            elif word == "RECT" and index + 8 < len(words):
                layer = words[index + 1]
                x1, y1, x2, y2 = (float(words[index + k]) / units for k in (3, 4, 7, 8))
                if x2 - x1 >= y2 - y1:
                    wires.append((net, layer, x1, (y1 + y2) / 2, x2, (y1 + y2) / 2, y2 - y1))
                else:
                    wires.append((net, layer, (x1 + x2) / 2, y1, (x1 + x2) / 2, y2, x2 - x1))
                index += 9
            else:
                index += 1
    components = []
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, flags=re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))
    return wires, placed, pins, components


def read_macros(paths):
    """Pin rectangles of each LEF macro, and its size."""
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            shapes = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, flags=re.S | re.M):
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    rectangle = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    elif rectangle and layer:
                        shapes.setdefault(pin, []).append((layer, *map(float, rectangle.groups())))
            macros[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), shapes)
    return macros


def transform(rectangle, x, y, orientation, width, height):
    x1, y1, x2, y2 = rectangle
    def point(px, py):
        return {
            "N": (x + px, y + py), "S": (x + width - px, y + height - py),
            "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
            "W": (x + height - py, y + px), "E": (x + py, y + width - px),
            "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
        }[orientation]
    (ax, ay), (bx, by) = point(x1, y1), point(x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_technology_vias(path, layers):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    technology_vias = {}
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1(?=\s)", text, flags=re.S | re.M):
        current = None
        metals = []
        cuts = 0
        corners = []
        for line in body.splitlines():
            layer = re.match(r"\s*LAYER\s+(\S+)", line)
            rectangle = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if layer:
                current = layer.group(1)
                if current in routing:
                    metals.append(current)
            elif rectangle and current:
                corners += [float(value) for value in rectangle.groups()]
                if current not in routing:
                    cuts += 1
        if len(metals) >= 2:
            ordered = sorted(metals, key=routing.index)
            technology_vias[name] = (ordered[0], ordered[-1], cuts,
                                     max(abs(value) for value in corners[0::2]), max(abs(value) for value in corners[1::2]))
    return technology_vias


class Shapes:
    """Metal rectangles of one net and layer, in 10 um buckets."""

    bucket = 10.0

    def __init__(self):
        self.buckets = {}

    def add(self, x1, y1, x2, y2):
        box = (x1, y1, x2, y2)
        for column in range(int(x1 // self.bucket), int(x2 // self.bucket) + 1):
            for row in range(int(y1 // self.bucket), int(y2 // self.bucket) + 1):
                self.buckets.setdefault((column, row), []).append(box)

    def holding(self, x, y):
        slack = 0.0015
        return [box for box in self.buckets.get((int(x // self.bucket), int(y // self.bucket)), [])
                if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]

    def width(self, x1, y1, x2, y2):
        """The width that carries a segment: across it on the widest shape that holds both ends, else the
        narrower of the shapes under its two ends."""
        def across(box):
            if abs(y1 - y2) >= abs(x1 - x2) and abs(y1 - y2) > 0.0015:
                return box[2] - box[0]
            if abs(x1 - x2) > 0.0015 and abs(y1 - y2) <= 0.0015:
                return box[3] - box[1]
            return min(box[2] - box[0], box[3] - box[1])
        first = self.holding(x1, y1)
        second = self.holding(x2, y2)
        both = set(first) & set(second)
        if both:
            return max(across(box) for box in both)
        if first and second:
            return min(max(across(box) for box in first), max(across(box) for box in second))
        return None


def main():
    parser = argparse.ArgumentParser(description="Holds the static current of each supply segment and via to the "
                                     "technology LEF's DC current limits, in mA per um of width or per cut.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="design", required=True, help="the design that the currents were solved on")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="a supply net and its segment currents in amperes, as the power grid analysis writes them")
    parser.add_argument("--macros", nargs="*", default=[], help="LEF files of the cells, pads and macros")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    files = dict(entry.split("=", 1) for entry in arguments.current)
    missing = [path for path in [arguments.lef, arguments.design, *arguments.macros] if not os.path.isfile(path)]
    if missing:
        print("\n".join(f"FAIL missing {path}" for path in missing))
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(f"FAIL missing {path}" for path in missing) + "\n")
        sys.exit(1)
    layers, limits = read_technology(arguments.lef)
    technology_vias = read_technology_vias(arguments.lef, layers)
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cut_between = {}
    for position, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < position < len(layers) - 1:
            cut_between[(layers[position - 1][0], layers[position + 1][0])] = name
    wires, placed, pins, components = read_design(arguments.design, set(files), layers, technology_vias)

    # the net's wires and via pads, and the pins of the instances on it, which the solver also takes as wires
    indexes = {}
    for net, layer, x1, y1, x2, y2, width in wires:
        shapes = indexes.setdefault((net, layer), Shapes())
        if y1 == y2:
            shapes.add(min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
        else:
            shapes.add(x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
    for net, x, y, lower, upper, cuts, half_width, half_height in placed:
        for layer in (lower, upper):
            indexes.setdefault((net, layer), Shapes()).add(x - half_width, y - half_height, x + half_width, y + half_height)
    macros = read_macros(arguments.macros)
    for net, connections in pins.items():
        every = {pin for instance, pin in connections if instance == "*"}
        named = {(instance, pin) for instance, pin in connections if instance not in ("*", "PIN")}
        for name, master, x, y, orientation in components:
            if master not in macros:
                continue
            (width, height), shapes = macros[master]
            for pin, rectangles in shapes.items():
                if pin in every or (name, pin) in named:
                    for layer, *rectangle in rectangles:
                        indexes.setdefault((net, layer), Shapes()).add(*transform(rectangle, x, y, orientation, width, height))
    # vias by net, layer pair and 10 um bucket; the solver splits an array among nodes inside its footprint
    bucket = 10.0
    via_index = {}
    via_current = {}
    for number, (net, x, y, lower, upper, cuts, half_width, half_height) in enumerate(placed):
        if routing.index(upper) - routing.index(lower) != 1:
            failures.append(f"{net}: a via at ({x:g}, {y:g}) spans {lower} to {upper}")
            continue
        for column in range(int((x - half_width) // bucket), int((x + half_width) // bucket) + 1):
            for row in range(int((y - half_height) // bucket), int((y + half_height) // bucket) + 1):
                via_index.setdefault((net, lower, upper, column, row), []).append(number)

    # the solver's nodes can lie a little off the array, where it meets the other layer's grid
    reach = 5.0

    def find_via(net, lower, upper, points):
        found = None
        for x, y in points:
            for column in range(int((x - reach) // bucket), int((x + reach) // bucket) + 1):
                for row in range(int((y - reach) // bucket), int((y + reach) // bucket) + 1):
                    for number in via_index.get((net, lower, upper, column, row), []):
                        _, via_x, via_y, _, _, _, half_width, half_height = placed[number]
                        outside = math.hypot(max(0.0, abs(x - via_x) - half_width), max(0.0, abs(y - via_y) - half_height))
                        if outside <= reach and (found is None or outside < found[0]):
                            found = (outside, number)
        return None if found is None else found[1]

    lines = []
    worst = {}
    for net, path in files.items():
        try:
            stream = open(path)
        except OSError as error:
            failures.append(f"{net}: {error}")
            continue
        rows = 0
        unmatched = []
        over = []
        with stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                failures.append(f"{path}: not a segment current file")
                continue
            for row in reader:
                rows += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
                except (ValueError, IndexError):
                    failures.append(f"{path}: cannot read row {rows}: {','.join(row)}")
                    continue
                milliamps = abs(current) * 1e3
                if layer0 == layer1:
                    shapes = indexes.get((net, layer0))
                    width = shapes.width(x0, y0, x1, y1) if shapes else None
                    if width is None:
                        unmatched.append(row)
                        continue
                    if layer0 not in limits:
                        failures.append(f"the technology LEF gives {layer0} no DC current limit")
                        limits[layer0] = 0.0
                    limit = limits[layer0] * width
                    place = f"{layer0} {width:g} um wide ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
                    where = layer0
                else:
                    if layer0 not in routing or layer1 not in routing or abs(routing.index(layer0) - routing.index(layer1)) != 1:
                        unmatched.append(row)
                        continue
                    lower, upper = sorted((layer0, layer1), key=routing.index)
                    number = find_via(net, lower, upper, [(x0, y0), (x1, y1)])
                    if number is None:
                        unmatched.append(row)
                        continue
                    via_current[number] = via_current.get(number, 0.0) + milliamps
                    continue
                use = milliamps / limit if limit > 0 else math.inf
                if where not in worst or use > worst[where][0]:
                    worst[where] = (use, milliamps, limit, f"{net} {place}")
                if use > 1.0:
                    over.append((use, milliamps, limit, f"{net} {place}"))
        if rows == 0:
            failures.append(f"{path}: no segments")
        if unmatched:
            failures.append(f"{net}: {len(unmatched)} of {rows} segments lie on no wire or via of the design, "
                            f"the first {','.join(unmatched[0])}")
        for use, milliamps, limit, place in sorted(over, reverse=True)[:20]:
            failures.append(f"{place}: {milliamps:.3f} mA over its limit of {limit:.3f} mA ({100 * use:.0f}%)")
        if len(over) > 20:
            failures.append(f"{net}: {len(over) - 20} more segments over their limit")
        lines.append(f"{net}: {rows} segments and vias from {path}, {len(over)} over the limit")

    over = []
    for number, milliamps in via_current.items():
        net, x, y, lower, upper, cuts, _, _ = placed[number]
        where = cut_between[(lower, upper)]
        if where not in limits:
            failures.append(f"the technology LEF gives {where} no DC current limit")
            continue
        limit = limits[where] * cuts
        use = milliamps / limit
        place = f"{net} {where} array of {cuts} cuts at ({x:g}, {y:g})"
        if where not in worst or use > worst[where][0]:
            worst[where] = (use, milliamps, limit, place)
        if use > 1.0:
            over.append((use, milliamps, limit, place))
    for use, milliamps, limit, place in sorted(over, reverse=True)[:20]:
        failures.append(f"{place}: {milliamps:.3f} mA over its limit of {limit:.3f} mA ({100 * use:.0f}%)")
    lines.append(f"{len(via_current)} via arrays carry current, {len(over)} over the limit")

    for where in [name for name, _ in layers if name in worst]:
        use, milliamps, limit, place = worst[where]
        lines.append(f"{where:10s} worst {100 * use:6.1f}% of the limit: {milliamps:.4f} mA of {limit:.4f} mA, {place}")
    lines += ["FAIL " + failure for failure in failures]
    lines.append("electromigration: " + ("pass" if not failures else f"{len(failures)} failures"))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
