#!/usr/bin/env bash
# the synthesis, layout, simulation and equivalence tools of tools.mk and checks.mk
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
