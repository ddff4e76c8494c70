import re
import sys

# the first long-wire repeater of a DEF moved to the far corner of the core, for the reach check's bad input
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
start = text.index("\nCOMPONENTS ")
found = re.compile(r"(- max_length\d+ \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )(\d+) (\d+)").search(text, start)
if found is None:
    sys.exit(f"{source}: no long-wire repeater")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x, y = int(found.group(2)), int(found.group(3))
x = 370 * units if x > 1285 * units else 2190 * units
y = 370 * units if y > 1285 * units else 2190 * units
text = text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]
with open(target, "w") as stream:
    stream.write(text)
print(found.group(1).split()[1])
