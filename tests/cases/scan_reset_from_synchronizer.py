#!/usr/bin/env python3
# Takes the test-mode bypass out of the rx domain: its flops are reset from the synchronizer's last stage,
# which the chain shifts through, so shifting a 0 there clears the domain.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
flop = re.compile(r"(sg13g2_sdfrbpq?_\d+\s+\\u_rx_port\.\S+\s+\([^;]*?\.RESET_B\()([^)]*)(\))")
text, count = flop.subn(lambda match: match.group(1) + "\\u_rx_reset_sync.stage2 " + match.group(3), text)
if count == 0:
    sys.exit("no rx port flop found")
with open(target, "w") as stream:
    stream.write(text)
print(f"{count} rx port flops reset from the synchronizer")
