import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top-layer", default="Metal5")
arguments = parser.parse_args()

with open(arguments.def_file) as stream:
    text = stream.read()
if "\nNETS " not in text or "END NETS" not in text:
    sys.exit(f"FAIL no NETS section in {arguments.def_file}")

# layers above the top signal layer, from the routed layer order of the kit
order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
above = order[order.index(arguments.top_layer) + 1:]
above += ["TopVia1", "TopVia2"]

nets = text[text.index("\nNETS "):text.index("END NETS")]
routed = 0
offenders = []
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
    name, body = match.groups()
    if "ROUTED" not in body:
        continue
    routed += 1
    layers = set(re.findall(r"\b(" + "|".join(above) + r")\b", body))
    if layers:
        offenders.append(f"{name} on {', '.join(sorted(layers))}")
if not routed:
    sys.exit(f"FAIL no routed signal net in {arguments.def_file}")
print(f"{routed} routed signal nets, {len(offenders)} with wires above {arguments.top_layer}")
for line in offenders[:20]:
    print(f"FAIL {line}")
sys.exit(1 if offenders else 0)
