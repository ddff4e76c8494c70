import re
import sys

# in a DEF, the first spare flop moved by one site, the first spare buffer made a buf_8 and the first spare
# xor2 taken out with its pins, for the spares check against the flow's list
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()


def component(kind):
    found = re.search(r"^\s*- (spare\d+_" + kind + r"_0) (\S+) \+ (?:SOURCE \S+ \+ )?FIXED \( (\d+) (\d+) \)[^;]*;\n",
                      text, re.M)
    if found is None:
        sys.exit(f"{source}: no spare {kind}")
    return found


moved = component("sdfrbpq_1")
text = text[:moved.start(3)] + str(int(moved.group(3)) + 480) + text[moved.end(3):]
resized = component("buf_4")
text = text[:resized.start(2)] + "sg13g2_buf_8" + text[resized.end(2):]
removed = component("xor2_1")
text = text[:removed.start()] + text[removed.end():]
text = re.sub(r" \( " + re.escape(removed.group(1)) + r" \S+ \)", "", text)
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
with open(target, "w") as stream:
    stream.write(text)
print(moved.group(1), resized.group(1), removed.group(1))
