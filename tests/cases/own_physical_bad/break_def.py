#!/usr/bin/env python3
# Copies the top's DEF with the spares of all but the first five grid clusters renamed, the clock
# taken off one spare flop, two cells in five swapped to SLVT, u_part1 moved 5 um east and the
# pins of disp_valid[0] and disp_valid[1] swapped.
import re
import sys

source, output = sys.argv[1:3]
with open(source) as handle:
    text = re.sub(r"spare_(?!grid[0-4]_)", "other_", handle.read())
    lines = text.replace(" ( spare_grid0_sdfhx1_0 CLK )", "").split("\n")

section = None
count = 0
pins = {}
for index, line in enumerate(lines):
    if re.match(r"(COMPONENTS|PINS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        part = re.match(r"(\s*- u_part1 pbe_part \+ FIXED \( )(\d+)( .*)", line)
        if part:
            lines[index] = f"{part.group(1)}{int(part.group(2)) + 5000}{part.group(3)}"
            continue
        cell = re.match(r"(\s*- \S+ )(\w+)_ASAP7_75t_(R|L)( .*)", line)
        if cell and not cell.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            count += 1
            if count % 5 < 2:
                lines[index] = f"{cell.group(1)}{cell.group(2)}_ASAP7_75t_SL{cell.group(4)}"
    elif section == "PINS":
        pin = re.match(r"\s*- (\S+) ", line)
        if pin:
            name = pin.group(1)
        placed = re.match(r"(\s*\+ (?:FIXED|PLACED) )(\( \d+ \d+ \))(.*)", line)
        if placed and name in ("disp_valid[0]", "disp_valid[1]"):
            pins[name] = (index, placed)

first, second = pins["disp_valid[0]"], pins["disp_valid[1]"]
lines[first[0]] = first[1].group(1) + second[1].group(2) + first[1].group(3)
lines[second[0]] = second[1].group(1) + first[1].group(2) + second[1].group(3)
with open(output, "w") as handle:
    handle.write("\n".join(lines))
