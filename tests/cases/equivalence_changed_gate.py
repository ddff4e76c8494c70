#!/usr/bin/env python3
# the buffer or inverter in front of an output pad becomes its opposite, so the output is inverted
# from reset on and the equivalence check must tell the netlists apart
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

opposite = {"buf": ("inv", ".X(", ".Y("), "inv": ("buf", ".Y(", ".X(")}
for pad in re.finditer(r"sg13g2_IOPadOut\w+\s+(\S+)\s*\(\s*\.c2p\(([^)]*)\)", text):
    net = re.escape(pad.group(2).strip())
    driver = re.search(r"^(\s*)sg13g2_(buf|inv)_(\d+)(\s+(\S+)\s*\([^;]*?\.[XY]\(" + net + r"\s*\)[^;]*;)",
                       text, re.MULTILINE)
    if driver:
        break
else:
    sys.exit(f"{source}: no buffer or inverter drives an output pad")

kind, old_pin, new_pin = opposite[driver.group(2)]
instance = driver.group(1) + f"sg13g2_{kind}_{driver.group(3)}" + driver.group(4).replace(old_pin, new_pin)
with open(target, "w") as stream:
    stream.write(text[:driver.start()] + instance + text[driver.end():])
print(f"{driver.group(5)} before {pad.group(1)} changed from sg13g2_{driver.group(2)}_{driver.group(3)} to sg13g2_{kind}_{driver.group(3)}")
