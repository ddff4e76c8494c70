import re
import sys

# one tied input of the first spare gate moved onto a tie cell of its own beside it, as the tie split at detailed
# placement would do, for the spares check's split cluster tie net
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
place = re.search(r"^\s*- (spare\d+_nand2_1_0) sg13g2_nand2_1 \+ (?:SOURCE \S+ \+ )?FIXED \( (\d+) (\d+) \) (\S+) ;", text, re.M)
if place is None:
    sys.exit(f"{source}: no spare nand2")
gate, x, y, orient = place.groups()
nets = text.index("\nNETS ")
pin = text.find(f" ( {gate} A )", nets)
if pin < 0:
    sys.exit(f"{source}: {gate}/A is on no net")
text = text[:pin] + text[pin + len(f" ( {gate} A )"):]
tie = f"    - spare_case_tie sg13g2_tielo + PLACED ( {x} {y} ) {orient} ;\n"
end = text.index("END COMPONENTS")
text = text[:end] + tie + text[end:]
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
end = text.index("END NETS")
text = text[:end] + f"    - spare_case_tie_net ( spare_case_tie L_LO ) ( {gate} A ) + USE SIGNAL ;\n" + text[end:]
count = re.search(r"^NETS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
with open(target, "w") as stream:
    stream.write(text)
print(f"{gate}/A")
