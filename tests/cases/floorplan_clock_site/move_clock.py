"""Moves the core_clk pin of a placed DEF 60 um east along the south edge."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
moved = 0
for index, line in enumerate(lines):
    if re.match(r"\s*- core_clk \+ NET core_clk ", line):
        for offset in range(1, 5):
            place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[index + offset])
            if place:
                x = int(place.group(2)) + 60000
                lines[index + offset] = lines[index + offset].replace(place.group(0),
                    f"+ {place.group(1)} ( {x} {place.group(3)} )")
                moved += 1
                break
if moved != 1:
    sys.exit(f"found {moved} core_clk pins in {source}, expected 1")
open(target, "w").write("\n".join(lines))
