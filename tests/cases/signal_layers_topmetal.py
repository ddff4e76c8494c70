import sys

# the first routed net of a DEF moved onto TopMetal1, for the signal-layer check's bad input
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
start = text.index("\nNETS ")
wire = text.index("ROUTED Metal", start)
text = text[:wire] + "ROUTED TopMetal1" + text[wire + len("ROUTED Metal2"):]
with open(target, "w") as stream:
    stream.write(text)
