#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dllrq|s?lgcp)_\d+$|RM_IHPSG13_|sg13g2_IOPad")
MACRO = re.compile(r"RM_IHPSG13_")
REPEATER_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length)\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
DATA_INPUT = re.compile(r"D$|[AB]_(ADDR|DIN|BM|MEN|WEN|REN)(\[\d+\])?$")
DATA_OUTPUT = re.compile(r"Q$|[AB]_DOUT\[\d+\]$")
# a wire this long inside a macro's outline runs over the macro, not into its pin
CROSSING = 100.0

# stations by instance name, in pipeline order, and the spans between them
BUSES = [
    ("sample path", [
        ("read address register", r"u_sample_buffer\.(row|bank_enable|read_bank)\["),
        ("SRAM u_sb0 to u_sb3", r"u_sample_buffer\.u_sb\d\.u_mem$"),
        ("capture bank", r"u_sample_buffer\.captured\["),
        ("mux register", r"u_sample_buffer\.rd_data\["),
        ("window", r"u_correlator\.window\["),
    ], [(0, 1), (1, 2), (2, 3), (3, 4)]),
    ("lane results", [
        ("unload chain head (group 0, lane 0)", r"u_correlator\.group\[0\]\.u_group\.lane\[0\]\.u_lane\.result\["),
        ("unload station", r"u_correlator\.res_(i|q|tap|last|valid)\b"),
        ("tracker intake", r"u_doppler\.(next_r_i|next_r_q|next_tap|next_last|next_valid|state_addr)\b"),
        ("tracker write register", r"u_doppler\.es_wr_(data|mask|addr|bank|req)\b"),
        ("SRAM u_es0 and u_es1", r"u_estimate_store\.u_es\d\.u_mem$"),
    ], [(0, 1), (1, 2), (3, 4)]),
    ("estimate path", [
        ("read address register", r"u_interpolator\.es_rd_(addr0|addr1|en0|en1)\b"),
        ("SRAM u_es0 and u_es1", r"u_estimate_store\.u_es\d\.u_mem$"),
        ("capture bank", r"u_estimate_store\.rd_data[01]\["),
        ("tap select", r"u_interpolator\.h[01]_[iq]\["),
        ("difference", r"u_interpolator\.diff_(i|q|h0_i|h0_q)\["),
        ("product", r"u_interpolator\.(low|high|product_h0)_[iq]\["),
        ("sum", r"u_interpolator\.out_[iq]\["),
        ("output-buffer write register", r"u_interpolator\.ob_a_(en|we|addr|wdata)\b"),
        ("SRAM u_ob port A", r"u_ob\.u_mem$"),
    ], [(index, index + 1) for index in range(8)]),
]

# units that the buses leave or enter, for their outline
UNITS = [
    ("lane groups", r"u_correlator\.group\["),
    ("Doppler tracker", r"u_doppler\."),
    ("interpolator", r"u_interpolator\."),
]


def read_lef(paths):
    """Size and pin directions of every macro."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def statements(stream):
    text = []
    for line in stream:
        if line.startswith("END "):
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Components, and for each signal net its pins and routed wire segments."""
    units = 1000.0
    components = {}
    nets = {}
    with open(path) as stream:
        section = None
        for statement in statements(stream):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = words.index("(")
                components[unescape(words[1])] = (words[2], int(words[place + 1]) / units,
                                                  int(words[place + 2]) / units, words[place + 4])
            elif section == "NETS" and words[0] == "-":
                nets[unescape(words[1])] = parse_net(words, units)
    return components, nets


def parse_net(words, units):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    segments = []
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            if previous is not None:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return pins, segments


def cell_box(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(segment, box):
    """Length of an axis-parallel segment inside a box."""
    (x1, y1), (x2, y2) = segment
    if y1 == y2 and box[1] <= y1 <= box[3]:
        return max(0.0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))
    if x1 == x2 and box[0] <= x1 <= box[2]:
        return max(0.0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))
    return 0.0


class Design:
    def __init__(self, components, nets, sizes, directions):
        self.components = components
        self.nets = nets
        self.sizes = sizes
        self.directions = directions
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = defaultdict(dict)
        for net, (pins, _) in nets.items():
            for instance, pin in pins:
                if instance == "PIN" or instance not in components:
                    continue
                self.pin_net[instance][pin] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.sinks[net].append((instance, pin))
        self.macro_boxes = [cell_box(components, sizes, name) for name, (master, _, _, _) in components.items()
                            if MACRO.match(master)]

    def direction(self, instance, pin):
        master = self.components[instance][0]
        return self.directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin),
                                                  self.directions.get(master, {}).get(pin))

    def distance(self, first, second):
        """Manhattan distance between two cells, from a macro's nearest edge."""
        boxes = [cell_box(self.components, self.sizes, name) for name in (first, second)]
        points = []
        for box, other in zip(boxes, reversed(boxes)):
            middle = ((other[0] + other[2]) / 2, (other[1] + other[3]) / 2)
            points.append((min(max(middle[0], box[0]), box[2]), min(max(middle[1], box[1]), box[3])))
        return abs(points[0][0] - points[1][0]) + abs(points[0][1] - points[1][1])

    def sequential(self, instance):
        return bool(SEQUENTIAL.search(self.components[instance][0]))

    def outputs(self, instance):
        return [net for pin, net in self.pin_net[instance].items() if self.direction(instance, pin) == "OUTPUT"]

    def inputs(self, instance):
        return [net for pin, net in self.pin_net[instance].items() if self.direction(instance, pin) == "INPUT"]

    def span(self, sources, targets):
        """Combinational cells and nets on paths from the sources' data outputs to the targets' data inputs."""
        forward = set()
        frontier = [net for source in sources for pin, net in self.pin_net[source].items() if DATA_OUTPUT.search(pin)]
        reached = set(frontier)
        while frontier:
            net = frontier.pop()
            for instance, _ in self.sinks[net]:
                if instance in forward or self.sequential(instance):
                    continue
                forward.add(instance)
                for output in self.outputs(instance):
                    if output not in reached:
                        reached.add(output)
                        frontier.append(output)
        backward = set()
        target_nets = [net for target in targets for pin, net in self.pin_net[target].items() if DATA_INPUT.search(pin)]
        frontier = list(target_nets)
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            instance = self.driver.get(net, (None, None))[0]
            if instance is None or instance in backward or self.sequential(instance):
                continue
            backward.add(instance)
            for input_net in self.inputs(instance):
                if input_net not in seen:
                    seen.add(input_net)
                    frontier.append(input_net)
        cells = forward & backward
        ends = cells | set(targets)
        span_nets = []
        for net in reached:
            driver = self.driver.get(net, (None, None))[0]
            if driver in cells or driver in sources:
                if any(instance in ends and (instance in cells or DATA_INPUT.search(pin)) for instance, pin in self.sinks[net]):
                    span_nets.append(net)
        return cells, span_nets


def station_report(design, name, instances, kind="station"):
    boxes = [cell_box(design.components, design.sizes, instance) for instance in instances]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    print(f"  {kind} {name}: {len(instances)} instances, box ({left:.0f}, {bottom:.0f}) to ({right:.0f}, {top:.0f}), "
          f"centre ({x:.0f}, {y:.0f})")
    return (x, y)


def span_report(design, bus, source_name, sources, target_name, targets, centres, timing, spans):
    cells, span_nets = design.span(sources, targets)
    name = f"{bus}: {source_name} -> {target_name}"
    repeaters = defaultdict(int)
    holds = defaultdict(int)
    logic = 0
    for cell in cells:
        master = design.components[cell][0]
        if REPEATER_NAME.search(cell):
            repeaters[master] += 1
        elif HOLD_NAME.search(cell):
            holds[master] += 1
        else:
            logic += 1
    wire = defaultdict(float)
    over = defaultdict(float)
    crossings = []
    reach = (0.0, None)
    ends = cells | set(targets)
    for net in span_nets:
        for layer, start, end in design.nets[net][1]:
            wire[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
            for box in design.macro_boxes:
                length = overlap((start, end), box)
                over[layer] += length
                if length >= CROSSING:
                    crossings.append((length, layer))
        driver = design.driver[net][0]
        for sink, _ in design.sinks[net]:
            if sink in ends:
                distance = design.distance(driver, sink)
                if distance > reach[0]:
                    reach = (distance, net)
    reached = {instance for net in span_nets for instance, pin in design.sinks[net] if instance in targets}
    for cell in cells:
        reached.update(instance for net in design.outputs(cell) for instance, _ in design.sinks[net] if instance in targets)
    distance = abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])
    print(f"  span {source_name} -> {target_name}: {len(span_nets)} nets, {len(reached)} of {len(targets)} targets reached, "
          f"centres {distance:.0f} um apart")
    if not span_nets:
        print("    FAIL no routed net between these stations")
        return False
    if len(reached) < len(targets):
        boxes = [cell_box(design.components, design.sizes, instance) for instance in reached]
        print(f"    targets reached: box ({min(box[0] for box in boxes):.0f}, {min(box[1] for box in boxes):.0f}) "
              f"to ({max(box[2] for box in boxes):.0f}, {max(box[3] for box in boxes):.0f})")
    print("    wire um: " + ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(wire.items())))
    print("    over SRAM um: " + (", ".join(f"{layer} {length:.0f}" for layer, length in sorted(over.items()) if length > 0) or "none"))
    print(f"    longest reach: {reach[1]} {reach[0]:.0f} um from driver to sink")
    if crossings:
        layers = sorted({layer for _, layer in crossings})
        print(f"    over a macro for {CROSSING:.0f} um or more: {len(crossings)} runs on {', '.join(layers)}, "
              f"the longest {max(crossings)[0]:.0f} um")
    if spans is not None:
        pins = sorted({(instance, pin) for net in span_nets for instance, pin in design.nets[net][0] if instance in design.components})
        ends = sorted({(instance, pin) for instance, pin in pins if instance in targets and DATA_INPUT.search(pin)})
        spans.write(" ".join("{" + " ".join(items) + "}" for items in (
            [name], [escape(source) for source in sources], [escape(f"{instance}/{pin}") for instance, pin in ends],
            [escape(f"{instance}/{pin}") for instance, pin in pins])) + "\n")
    if timing is not None:
        if name not in timing:
            print(f"    FAIL no timing for {name}")
            return False
        slack, endpoint, slew, pin = timing[name]
        print(f"    worst slack: {slack:.3f} ns at {endpoint}")
        print(f"    worst slew: {slew:.3f} ns at {pin}")
    print("    repeaters: " + (", ".join(f"{count} {master}" for master, count in sorted(repeaters.items())) or "none"))
    print("    hold cells: " + (", ".join(f"{count} {master}" for master, count in sorted(holds.items())) or "none"))
    print(f"    logic cells: {logic}")
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Place, wiring layers and repeaters of each pipeline station of the long buses, from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEFs")
    parser.add_argument("--spans", help="write each span's sources, target pins and net pins here for the timer")
    parser.add_argument("--timing", help="the timer's worst slack and slew of each span")
    arguments = parser.parse_args()

    timing = None
    if arguments.timing:
        timing = {}
        with open(arguments.timing) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                try:
                    name, slack, endpoint, slew, pin = fields
                    timing[name] = (float(slack), unescape(endpoint), float(slew), unescape(pin))
                except ValueError:
                    sys.exit(f"{arguments.timing}: unparsed line {line.strip()}")
    spans_file = open(arguments.spans, "w") if arguments.spans else None

    sizes, directions = read_lef(arguments.lef)
    components, nets = read_def(arguments.def_file)
    routed = sum(1 for _, segments in nets.values() if segments)
    if routed == 0:
        sys.exit(f"{arguments.def_file}: no routed nets")
    design = Design(components, nets, sizes, directions)
    unknown = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if unknown:
        sys.exit("no LEF for " + ", ".join(unknown))
    print(f"{arguments.def_file}: {len(components)} components, {routed} routed nets")

    for name, pattern in UNITS:
        expression = re.compile(pattern)
        flops = [instance for instance in components if expression.match(instance) and design.sequential(instance)]
        if not flops:
            sys.exit(f"unit {name}: nothing matches {pattern}")
        station_report(design, name, flops, "unit")

    passed = True
    for bus, stations, spans in BUSES:
        print(bus)
        members = []
        centres = []
        for name, pattern in stations:
            expression = re.compile(pattern)
            instances = [instance for instance, (master, _, _, _) in components.items()
                         if expression.match(instance) and design.sequential(instance)]
            if not instances:
                print(f"  FAIL station {name}: nothing matches {pattern}")
                passed = False
                members.append([])
                centres.append(None)
                continue
            members.append(instances)
            centres.append(station_report(design, name, instances))
        for source, target in spans:
            if members[source] and members[target]:
                passed &= span_report(design, bus, stations[source][0], members[source], stations[target][0],
                                      members[target], (centres[source], centres[target]), timing, spans_file)
    if spans_file:
        spans_file.close()
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
