#!/usr/bin/env python3
# Copies the partition's DEF with every spare cluster that has a cell within 12 um of a park file
# renamed, so that no cluster stands beside the park files.
import re
import sys

MASTER = "fakeregfile_64x64"
NEAR = 12.0

source, output, lef = sys.argv[1:4]
with open(lef) as handle:
    match = re.search(rf"^MACRO {MASTER}\s*$.*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S | re.M)
if not match:
    sys.exit(f"no size for {MASTER} in {lef}")
width, height = float(match.group(1)), float(match.group(2))

with open(source) as handle:
    lines = handle.read().split("\n")

# FILES AND SPARES
units = 1000
files = []
spares = {}
for line in lines:
    unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if unit:
        units = int(unit.group(1))
    placed = re.match(r"\s*- (\S+) (\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
    if not placed:
        continue
    name, master, x, y = placed.group(1), placed.group(2), int(placed.group(3)) / units, int(placed.group(4)) / units
    if master == MASTER:
        files.append((x, y, x + width, y + height))
    elif name.startswith("spare_"):
        spares.setdefault(name.split("_")[1], []).append((x, y))
if not files:
    sys.exit(f"no {MASTER} in {source}")

near = set()
for cluster, points in spares.items():
    for x, y in points:
        for x0, y0, x1, y1 in files:
            if x0 - NEAR <= x <= x1 + NEAR and y0 - NEAR <= y <= y1 + NEAR:
                near.add(cluster)
if not near:
    sys.exit(f"no spare cluster within {NEAR} um of a park file in {source}")

# Components and nets name the renamed spares alike.
text = "\n".join(lines)
for cluster in near:
    text = re.sub(rf"(- |\( )spare_{cluster}_", rf"\g<1>other_{cluster}_", text)
with open(output, "w") as handle:
    handle.write(text)
print(f"renamed clusters {' '.join(sorted(near))}")
