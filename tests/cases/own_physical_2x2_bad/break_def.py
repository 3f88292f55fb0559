#!/usr/bin/env python3
# Copies the derivative's DEF with the die stretched north to 1.6 times its width, u_part2 moved
# 5 um north, csr_awvalid moved 50 um east off the west edge, and every spare cluster with a cell
# within 30 um of an SRAM renamed, so that no cluster stands beside the SRAMs.
import re
import sys

SRAM_SIZES = {"fakeram7_64x256": None, "fakeram_256x128": None}
NEAR = 30.0

source, output, *lefs = sys.argv[1:]
for lef in lefs:
    with open(lef) as handle:
        for match in re.finditer(r"^MACRO (\w+)\s*$(.*?)^END \1", handle.read(), re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if match.group(1) in SRAM_SIZES and size:
                SRAM_SIZES[match.group(1)] = (float(size.group(1)), float(size.group(2)))
if None in SRAM_SIZES.values():
    sys.exit(f"no size for {[name for name, size in SRAM_SIZES.items() if size is None]} in {lefs}")

with open(source) as handle:
    lines = handle.read().split("\n")

# SRAMS AND SPARES
units = 1000
srams = []
spares = {}
for line in lines:
    unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if unit:
        units = int(unit.group(1))
    placed = re.match(r"\s*- (\S+) (\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
    if not placed:
        continue
    name, master, x, y = placed.group(1), placed.group(2), int(placed.group(3)) / units, int(placed.group(4)) / units
    if master in SRAM_SIZES:
        width, height = SRAM_SIZES[master]
        srams.append((x, y, x + width, y + height))
    elif name.startswith("spare_"):
        spares.setdefault(name.split("_")[1], []).append((x, y))
if not srams:
    sys.exit(f"no SRAM in {source}")

near = set()
for cluster, points in spares.items():
    for x, y in points:
        for x0, y0, x1, y1 in srams:
            if x0 - NEAR <= x <= x1 + NEAR and y0 - NEAR <= y <= y1 + NEAR:
                near.add(cluster)
if not near:
    sys.exit(f"no spare cluster within {NEAR} um of an SRAM in {source}")

# CHANGES
section = None
pin = None
for index, line in enumerate(lines):
    die = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
    if die:
        lines[index] = f"DIEAREA ( 0 0 ) ( {die.group(1)} {int(int(die.group(1)) * 1.6)} ) ;"
        continue
    if re.match(r"(COMPONENTS|PINS) ", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        part = re.match(r"(\s*- u_part2 pbe_part \+ FIXED \( \d+ )(\d+)( .*)", line)
        if part:
            lines[index] = f"{part.group(1)}{int(part.group(2)) + 5 * units}{part.group(3)}"
            continue
        spare = re.match(r"(\s*- )spare_(\w+?)_(.*)", line)
        if spare and spare.group(2) in near:
            lines[index] = f"{spare.group(1)}other_{spare.group(2)}_{spare.group(3)}"
    elif section == "PINS":
        named = re.match(r"\s*- (\S+) ", line)
        if named:
            pin = named.group(1)
        placed = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \).*)", line)
        if placed and pin == "csr_awvalid":
            lines[index] = f"{placed.group(1)}{int(placed.group(2)) + 50 * units}{placed.group(3)}"

# Nets name the renamed spares too.
text = "\n".join(lines)
for cluster in near:
    text = re.sub(rf"\( spare_{cluster}_", f"( other_{cluster}_", text)
with open(output, "w") as handle:
    handle.write(text)
print(f"renamed clusters {' '.join(sorted(near))}")
