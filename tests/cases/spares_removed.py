import re
import sys

# every spare cell and its pins taken out of a DEF, for the spares check's layout without spares
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    lines = stream.read().split("\n")
spare = re.compile(r"^\s*- spare\d+_")
pin = re.compile(r" \( spare\d+_\S+ \S+ \)")
output = []
section = None
skipping = False
removed = 0
for line in lines:
    words = line.split()
    if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "END"):
        section = words[0] if words[0] != "END" else None
    if section == "COMPONENTS" and (spare.match(line) or skipping):
        removed += not skipping
        skipping = not line.rstrip().endswith(";")
        continue
    if section in ("NETS", "SPECIALNETS"):
        line = pin.sub("", line)
    output.append(line)
if not removed:
    sys.exit(f"{source}: no spare cell")
text = "\n".join(output)
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]
with open(target, "w") as stream:
    stream.write(text)
print(removed)
