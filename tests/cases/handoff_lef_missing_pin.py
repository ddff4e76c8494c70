#!/usr/bin/env python3
# one pin left out of the chip's LEF abstract
import re
import sys

source, pin, target = sys.argv[1:4]
with open(source) as stream:
    text = stream.read()
block = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.S | re.M)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"{source}: pin {pin} found {count} times")
with open(target, "w") as stream:
    stream.write(text)
