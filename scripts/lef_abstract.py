import re


def read_abstract(path):
    """Macro name, size and each pin's use and port shapes (layer and box in um) of a one-macro LEF."""
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin.group(2), re.M)
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                              "direction": direction.group(1) if direction else None, "shapes": shapes}
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins
