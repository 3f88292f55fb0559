#!/usr/bin/env python3
# Copies a routed top netlist with the first stage of both reset synchronizers fed a constant
# high, so that neither domain ever enters reset.
import re
import sys

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
count = 0
for sync in ("u_core_reset_sync", "u_cfg_reset_sync"):
    pattern = re.compile(r"(\\" + sync + r"\.stage1\S*\s*\([^;]*?\.D\()([^()]*)(\))", re.S)
    text, found = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
    count += found
if count != 2:
    sys.exit(f"{source}: found {count} of the two reset synchronizers' first stages")
with open(output, "w") as handle:
    handle.write(text)
