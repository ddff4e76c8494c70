#!/usr/bin/env python3
# one pin of the chip's timing model renamed, as in a model written from another netlist
import re
import sys

source, old, new, target = sys.argv[1:5]
with open(source) as stream:
    text = stream.read()
text, count = re.subn(r'\bpin\s*\(\s*"?' + re.escape(old) + r'"?\s*\)', f'pin("{new}")', text)
if count != 1:
    sys.exit(f"{source}: pin {old} found {count} times")
with open(target, "w") as stream:
    stream.write(text)
