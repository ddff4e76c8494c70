#!/usr/bin/env python3
import argparse
import csv
import math
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

PIN_COUNT = 20
# nominal QFN-80 outline for the drawing only; the footprint's package drawing sets the real one
BODY = 10000.0
PITCH = 400.0
LEAD_LENGTH = 500.0
LEAD_WIDTH = 200.0
EXPOSED_PAD = 6000.0
# the wire lands this far inside the lead's inner end
LANDING = 60.0
# planning limits for gold wire in this outline, until the assembly rules for the real package are known
MAX_WIRE = 4500.0
MAX_ANGLE = 45.0
OUTWARD = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}

PAD_SIZE = {"sg13g2_Corner": (180.0, 180.0), "bondpad_70x70": (70.0, 70.0)}
PAD_CELL = re.compile(r"sg13g2_IOPad\w+$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")


def read_def(path):
    """Pad cells, bond pads and the net on each bond pad, in um."""
    die = None
    units = 1000.0
    components = {}
    bond_net = {}
    directions = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = DIE.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and (PAD_CELL.match(match.group(2)) or match.group(2) in PAD_SIZE):
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section in ("PINS", "SPECIALNETS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "PINS" and "DIRECTION" in words:
                    directions[words[1]] = words[words.index("DIRECTION") + 1].lower()
                    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                        directions[words[1]] = words[words.index("USE") + 1].lower()
                if section == "SPECIALNETS" and words[:1] == ["-"]:
                    for bond in re.findall(r"\( (IO_BOND_\S+) pad \)", " ".join(words)):
                        bond_net[bond] = words[1]
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components, bond_net, directions


def box(master, x, y, orient):
    width, height = PAD_SIZE.get(master, (80.0, 180.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def side_of(centre, die):
    distances = {
        "west": centre.x - die[0],
        "east": die[2] - centre.x,
        "south": centre.y - die[1],
        "north": die[3] - centre.y,
    }
    return min(distances, key=distances.get)


def pins(side):
    """Lead centres on one side in package pin order, counter-clockwise from pin 1 at the top of the west side."""
    half = BODY / 2 - LEAD_LENGTH / 2
    span = [(PIN_COUNT - 1) / 2 * PITCH - index * PITCH for index in range(PIN_COUNT)]
    first = {"west": 1, "south": 21, "east": 41, "north": 61}[side]
    places = {
        "west": [(-half, offset) for offset in span],
        "south": [(-offset, -half) for offset in span],
        "east": [(half, -offset) for offset in span],
        "north": [(offset, half) for offset in span],
    }[side]
    return [(first + index, db.DPoint(*place)) for index, place in enumerate(places)]


def landing(side, lead):
    return lead - db.DVector(*OUTWARD[side]) * (LEAD_LENGTH / 2 - LANDING)


def side_pads(die, components, bond_net, directions):
    """Pads of each side in their order along it, counted as the pin numbers run."""
    centre = db.DPoint((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    shift = db.DVector(centre.x, centre.y)
    pads = {"west": [], "south": [], "east": [], "north": []}
    for name, (master, x, y, orient) in components.items():
        if not PAD_CELL.match(master):
            continue
        pad_box = box(master, x, y, orient)
        bond_name = "IO_BOND_" + name
        if bond_name not in components:
            sys.exit(f"pad {name} has no bond pad")
        bond_box = box(*components[bond_name])
        net = bond_net.get(bond_name)
        if net is None:
            sys.exit(f"bond pad {bond_name} is on no net")
        pads[side_of(pad_box.center(), die)].append(
            {"instance": name, "master": master, "net": net, "direction": directions.get(net, "?"),
             "pad": pad_box.center() - shift, "bond": bond_box.center() - shift})
    for side, members in pads.items():
        along = {"west": lambda pad: -pad["bond"].y, "south": lambda pad: pad["bond"].x,
                 "east": lambda pad: pad["bond"].y, "north": lambda pad: -pad["bond"].x}[side]
        members.sort(key=along)
    return pads, centre


def read_pinout(path):
    """Package pin of each pad instance, from a file with the columns pin and instance."""
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    pinout = {}
    for row in rows:
        number = int(row["pin"])
        if number in pinout.values():
            sys.exit(f"{path}: pin {number} is given twice")
        pinout[row["instance"]] = number
    return pinout


def bonding(pads, pinout=None):
    """By default each side's pads take consecutive pins in their own order, centred on the side."""
    leads = {number: (side, lead) for side in pads for number, lead in pins(side)}
    by_pin = {}
    for side, members in pads.items():
        if len(members) > PIN_COUNT:
            sys.exit(f"{side}: {len(members)} pads for {PIN_COUNT} pins")
        start = (PIN_COUNT - len(members)) // 2
        first = pins(side)[0][0]
        for index, pad in enumerate(members):
            number = first + start + index
            if pinout is not None:
                if pad["instance"] not in pinout:
                    sys.exit(f"pad {pad['instance']} has no pin in the pinout")
                number = pinout[pad["instance"]]
            by_pin[number] = pad
    if pinout is not None:
        unknown = set(pinout) - {pad["instance"] for members in pads.values() for pad in members}
        if unknown:
            sys.exit(f"the pinout names pads that the layout lacks: {' '.join(sorted(unknown))}")
    return [(leads[number][0], number, leads[number][1], by_pin.get(number)) for number in sorted(leads)]


def measure(plan):
    """Length of each wire and its angle from the normal of the die edge at its bond pad."""
    wires = []
    for side, number, lead, pad in plan:
        if pad is None:
            continue
        bond_side = pad_side(pad)
        end = landing(side, lead)
        vector = end - pad["bond"]
        normal = db.DVector(*OUTWARD[bond_side])
        along = vector.x * normal.x + vector.y * normal.y
        across = abs(vector.x * normal.y - vector.y * normal.x)
        angle = math.degrees(math.atan2(across, along))
        wires.append({"pin": number, "side": side, "pad": pad, "start": pad["bond"], "end": end,
                      "length": vector.length(), "angle": angle})
    return wires


def pad_side(pad):
    bond = pad["bond"]
    if abs(bond.x) >= abs(bond.y):
        return "east" if bond.x > 0 else "west"
    return "north" if bond.y > 0 else "south"


def crossings(wires):
    found = []
    for index, first in enumerate(wires):
        for second in wires[index + 1:]:
            if db.DEdge(first["start"], first["end"]).intersects(db.DEdge(second["start"], second["end"])):
                found.append((first, second))
    return found


def check(wires):
    faults = []
    for wire in wires:
        name = f"pin {wire['pin']} ({wire['pad']['net']}, {wire['pad']['instance']})"
        if pad_side(wire["pad"]) != wire["side"]:
            faults.append(f"{name}: the pad is on the {pad_side(wire['pad'])} side and the pin on the {wire['side']} side")
        if wire["length"] > MAX_WIRE:
            faults.append(f"{name}: wire {wire['length'] / 1000:.2f} mm, over {MAX_WIRE / 1000:.2f} mm")
        if wire["angle"] > MAX_ANGLE:
            faults.append(f"{name}: wire at {wire['angle']:.1f} degrees, over {MAX_ANGLE:.0f}")
    for first, second in crossings(wires):
        faults.append(f"pins {first['pin']} and {second['pin']}: wires cross")
    return faults


def draw(plan, die, centre, components, title, output, note=None):
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("bonding")
    layers = {}
    styles = [
        ("body", 0x808080, 1), ("exposed", 0xd8d8d8, 0), ("lead", 0xa0a0a0, 0), ("die", 0xf0e6c8, 0),
        ("pad", 0x9090c0, 0), ("bond", 0xc89632, 0), ("signal", 0x2050c0, 0), ("supply", 0xc03020, 0),
        ("ground", 0x303030, 0), ("text", 0x000000, 0), ("spare", 0xb0b0b0, 0),
    ]
    for number, (name, _, _) in enumerate(styles):
        layers[name] = layout.layer(number + 1, 0)

    def shapes(name):
        return top.shapes(layers[name])

    def label(name, text, size, place, angle, anchor="centre"):
        region = db.TextGenerator.default_generator().text(text, layout.dbu, size)
        extent = region.bbox()
        x = {"centre": extent.center().x, "start": extent.left, "end": extent.right}[anchor]
        region.transform(db.ICplxTrans(1, 0, False, -x, -extent.center().y))
        region.transform(db.DCplxTrans(1, angle, False, place.x, place.y).to_itrans(layout.dbu))
        shapes(name).insert(region)

    half = BODY / 2
    shapes("body").insert(db.DBox(-half, -half, half, half))
    shapes("exposed").insert(db.DBox(-EXPOSED_PAD / 2, -EXPOSED_PAD / 2, EXPOSED_PAD / 2, EXPOSED_PAD / 2))
    shapes("die").insert(db.DBox(die[0], die[1], die[2], die[3]).moved(-centre.x, -centre.y))
    for master, x, y, orient in components.values():
        name = "bond" if master == "bondpad_70x70" else "pad"
        shapes(name).insert(box(master, x, y, orient).moved(-centre.x, -centre.y))

    for side, number, lead, pad in plan:
        vertical = side in ("west", "east")
        width, length = (LEAD_LENGTH, LEAD_WIDTH) if vertical else (LEAD_WIDTH, LEAD_LENGTH)
        shapes("lead").insert(db.DBox(lead.x - width / 2, lead.y - length / 2, lead.x + width / 2, lead.y + length / 2))
        outward = db.DVector(*OUTWARD[side])
        angle = 0 if vertical else 90
        anchor = "end" if side in ("west", "south") else "start"
        label("text", str(number), 110, lead + outward * (LEAD_LENGTH / 2 + 170), angle)
        name_place = lead + outward * (LEAD_LENGTH / 2 + 350)
        if pad is None:
            label("spare", "nc", 110, name_place, angle, anchor)
            continue
        kind = {"power": "supply", "ground": "ground"}.get(pad["direction"], "signal")
        shapes(kind).insert(db.DPath([pad["bond"], landing(side, lead)], 22.0))
        label("text", pad["net"], 110, name_place, angle, anchor)

    # pin 1 mark
    corner = db.DPoint(-half, half)
    shapes("text").insert(db.DPolygon([corner, corner + db.DVector(400, 0), corner + db.DVector(0, -400)]))

    label("text", title, 150, db.DPoint(0, -half - 1750), 0)
    label("text", "package outline drawn to a nominal 10 mm body and 0.4 mm pitch", 110, db.DPoint(0, -half - 2050), 0)
    if note:
        label("text", note, 110, db.DPoint(0, -half - 2300), 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for name, color, pattern in styles:
        properties = lay.LayerProperties()
        properties.source_layer_index = layers[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(-half - 2000, -half - 2500, half + 2000, half + 1500))
    view.save_image(output, 1400, 1400)


def main():
    parser = argparse.ArgumentParser(
        description="Draws the QFN-80 bonding plan from the pads of a routed DEF, prints the pad to pin assignment "
                    "that it drew, and checks each wire's length and angle and that no two wires cross.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pinout", help="CSV of pin and instance, in place of the pins given by the pads' order")
    parser.add_argument("--longest", type=int, default=5, help="how many of the longest wires to list")
    parser.add_argument("--run", help="name of the run in the picture, by default the repository's commit")
    arguments = parser.parse_args()

    die, components, bond_net, directions = read_def(arguments.def_file)
    pads, centre = side_pads(die, components, bond_net, directions)
    pad_count = sum(len(members) for members in pads.values())
    if pad_count == 0:
        sys.exit(f"{arguments.def_file}: no pads")
    pinout = read_pinout(arguments.pinout) if arguments.pinout else None
    plan = bonding(pads, pinout)

    run = arguments.run
    if run is None:
        run = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    title = f"yildun bonding plan, {pad_count} pads from {arguments.def_file.split('/')[-1]} at {run}"
    note = None if pinout else "pin numbers by the project's rule, to be held to the previous part's pinout"
    draw(plan, die, centre, components, title, arguments.output, note)

    # die coordinates of each bonded pad, for the pad list
    shift = db.DVector(centre.x, centre.y)
    wires = {wire["pin"]: wire for wire in measure(plan)}
    for side, number, lead, pad in plan:
        if pad is None:
            print(f"pin {number:2d} {side:5s} nc")
            continue
        middle = pad["pad"] + shift
        bond = pad["bond"] + shift
        wire = wires[number]
        print(f"pin {number:2d} {side:5s} {pad['net']:15s} {pad['direction']:6s} {pad['instance']:26s} {pad['master']:19s} "
              f"pad ({middle.x:.1f}, {middle.y:.1f}) bond ({bond.x:.1f}, {bond.y:.1f}) "
              f"wire {wire['length'] / 1000:.2f} mm at {wire['angle']:.1f} degrees")

    print(f"longest wires (limits {MAX_WIRE / 1000:.2f} mm and {MAX_ANGLE:.0f} degrees):")
    for wire in sorted(wires.values(), key=lambda wire: -wire["length"])[:arguments.longest]:
        print(f"  pin {wire['pin']:2d} {wire['pad']['net']:15s} {wire['length'] / 1000:.2f} mm at {wire['angle']:.1f} degrees")
    widest = max(wires.values(), key=lambda wire: wire["angle"])
    print(f"widest angle: pin {widest['pin']} {widest['pad']['net']} at {widest['angle']:.1f} degrees")
    faults = check(list(wires.values()))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"BONDING FAIL {len(faults)}")
    print(f"BONDING PASS {len(wires)} wires")


if __name__ == "__main__":
    main()
