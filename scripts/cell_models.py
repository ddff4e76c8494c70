#!/usr/bin/env python3
"""Generates zero-delay Verilog models of the kit's cells from their Liberty functions.

The output is generated: build it again from the Liberty files, never edit it.
"""

import argparse
import re
import sys


def tokens(text):
    pattern = re.compile(r'"(?:\\[\s\S]|[^"\\])*"|[A-Za-z_][\w.\[\]!]*|-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|\\\n|[{}();:,]|\S')
    for match in pattern.finditer(text):
        token = match.group(0)
        if token == "\\\n":
            continue
        yield token


def parse_group(stream):
    """Reads the body of a group up to its closing brace: (attributes, subgroups)."""
    attributes = {}
    groups = []
    for token in stream:
        if token == "}":
            return attributes, groups
        following = next(stream)
        if following == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            attributes[token] = " ".join(value).strip('"')
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                body = parse_group(stream)
                groups.append((token, arguments, *body))
            elif after != ";":
                raise ValueError(f"unexpected {after!r} after {token}")
        else:
            raise ValueError(f"unexpected {following!r} after {token}")
    raise ValueError("unterminated group")


def read_library(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    stream = tokens(text)
    for token in stream:
        if token == "library":
            next(stream)
            next(stream)
            next(stream)
            assert next(stream) == "{"
            return parse_group(stream)
    raise ValueError(f"{path} holds no library group")


# Liberty expressions: inversion first, then XOR, AND and OR; adjacent operands are ANDed
def expression(text):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    stream = []
    for item in items:
        if stream and (re.match(r"\w", stream[-1]) or stream[-1] in ")'") and (re.match(r"\w", item) or item in "(!"):
            stream.append("&")
        stream.append(item)
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def primary():
        item = take()
        if item == "!":
            value = f"(~{primary()})"
        elif item == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            value = item
        else:
            raise ValueError(f"cannot read {text!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(stream):
        raise ValueError(f"cannot read {text!r}")
    return result


def edge(condition):
    """The event and the test of an asynchronous control such as '!RESET_B'."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", condition)
    if not match:
        raise ValueError(f"unsupported control {condition!r}")
    inverted, pin = match.groups()
    return (f"negedge {pin}" if inverted else f"posedge {pin}"), (f"!{pin}" if inverted else pin)


def level(value):
    levels = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
    if value.strip('"') not in levels:
        raise ValueError(f"unsupported clear and preset level {value!r}")
    return levels[value.strip('"')]


def model(name, attributes, groups):
    pins = [(arguments[0], body) for kind, arguments, body, _ in groups if kind == "pin"]
    ports = []
    for pin, body in pins:
        direction = body.get("direction", "").strip('"')
        if direction == "internal":
            continue
        ports.append(f"  {'inout' if direction == 'inout' else direction} {pin}")
    lines = [f"module {name} (", ",\n".join(ports), ");"] if ports else [f"module {name} ();"]
    outputs = {pin: body for pin, body in pins if body.get("direction", "").strip('"') in ("output", "inout")}
    storage = [(kind, arguments, body) for kind, arguments, body, _ in groups if kind in ("ff", "latch")]
    gating = attributes.get("clock_gating_integrated_cell")

    if gating:
        # own model: the enable latch is open while CLK is low and updates after the edge, so a flop on the
        # gated clock never sees an enable that changes in the same time step as the clock
        inputs = [pin for pin, body in pins if body.get("direction", "").strip('"') == "input" and pin != "CLK"]
        enable = " | ".join(inputs)
        lines += ["  reg enabled;", f"  always @(CLK or {' or '.join(inputs)}) if (!CLK) enabled <= {enable};"]
        for pin in outputs:
            lines.append(f"  assign {pin} = CLK & enabled;")
        lines.append("endmodule")
        return "\n".join(lines)

    for kind, (state, inverse), body in storage:
        lines.append(f"  reg {state}, {inverse};")
        controls = []
        if "clear" in body:
            controls.append(("clear", *edge(body["clear"])))
        if "preset" in body:
            controls.append(("preset", *edge(body["preset"])))
        both = None
        if len(controls) == 2:
            both = (level(body.get("clear_preset_var1", "X")), level(body.get("clear_preset_var2", "X")))
        if kind == "ff":
            clocked = body["clocked_on"].strip()
            clock = f"negedge {clocked[1:].strip()}" if clocked.startswith("!") else f"posedge {clocked}"
            events = " or ".join([clock] + [event for _, event, _ in controls])
            lines.append(f"  always @({events}) begin")
            branch = "if"
            if both:
                lines.append(f"    if ({controls[0][2]} && {controls[1][2]}) begin {state} <= {both[0]}; {inverse} <= {both[1]}; end")
                branch = "else if"
            for control, _, test in controls:
                value = "1'b0" if control == "clear" else "1'b1"
                lines.append(f"    {branch} ({test}) begin {state} <= {value}; {inverse} <= ~{value}; end")
                branch = "else if"
            next_state = expression(body["next_state"])
            if controls:
                lines.append(f"    else begin {state} <= {next_state}; {inverse} <= ~{next_state}; end")
            else:
                lines.append(f"    begin {state} <= {next_state}; {inverse} <= ~{next_state}; end")
            lines.append("  end")
        else:
            # own model: the latch output changes after the time step in which it opens, as the flop that
            # samples on that edge sees it in silicon
            enable = expression(body["enable"])
            data = expression(body["data_in"])
            watched = sorted(set(re.findall(r"[A-Za-z_]\w*", body["enable"] + " " + body["data_in"] + " "
                                             + " ".join(body.get(control, "") for control in ("clear", "preset")))))
            lines.append(f"  always @({' or '.join(watched)}) begin")
            branch = "if"
            for control, _, test in controls:
                value = "1'b0" if control == "clear" else "1'b1"
                lines.append(f"    {branch} ({test}) begin {state} <= {value}; {inverse} <= ~{value}; end")
                branch = "else if"
            lines.append(f"    {branch} ({enable}) begin {state} <= {data}; {inverse} <= ~{data}; end")
            lines.append("  end")

    for pin, body in outputs.items():
        if "function" not in body:
            continue
        value = expression(body["function"])
        if "three_state" in body:
            value = f"{expression(body['three_state'])} ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# physical cells with no Liberty view (bond pads, pad fillers, corners) drive nothing
def empty_models(path, known):
    with open(path) as stream:
        text = stream.read()
    models = {}
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, flags=re.S | re.M):
        if macro in known:
            continue
        pins = []
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, flags=re.S | re.M):
            if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                pins.append(f"  input {pin}")
        ports = "\n" + ",\n".join(pins) + "\n" if pins else ""
        models[macro] = f"module {macro} ({ports});\nendmodule"
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose other macros get empty models")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.liberty:
        attributes, groups = read_library(path)
        for kind, names, body, subgroups in groups:
            if kind == "cell" and names and names[0] not in modules:
                modules[names[0]] = model(names[0], body, subgroups)
    if not modules:
        sys.exit("no cells found")
    for path in arguments.lef:
        modules.update(empty_models(path, modules))
    with open(arguments.output, "w") as stream:
        stream.write("// generated by scripts/cell_models.py from " + ", ".join(arguments.liberty) + "\n")
        stream.write("`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            stream.write(modules[name] + "\n\n")
    print(f"{len(modules)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
