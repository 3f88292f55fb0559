#!/usr/bin/env python3
# Copies the placed partition's DEF with park file 1 turned to R0, its pins facing west, and park
# file 2 moved 1 um west, out of the core.
import re
import sys

CHANGES = {
    r"u_park.u_ram.g_file\[1\].u_macro": lambda x, y, orient: (x, y, "N"),
    r"u_park.u_ram.g_file\[2\].u_macro": lambda x, y, orient: (x - 1000, y, orient),
}

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
changed = 0
for index, line in enumerate(lines):
    placed = re.match(r"(\s*- (\S+) fakeregfile_64x64 \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;.*)", line)
    if placed and placed.group(2) in CHANGES:
        x, y, orient = CHANGES[placed.group(2)](int(placed.group(3)), int(placed.group(4)), placed.group(6))
        lines[index] = f"{placed.group(1)}{x} {y}{placed.group(5)}{orient}{placed.group(7)}"
        changed += 1
if changed != len(CHANGES):
    sys.exit(f"changed {changed} of the {len(CHANGES)} park files in {source}")
open(target, "w").write("\n".join(lines))
