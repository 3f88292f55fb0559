import re
import sys

import pya

# Variables come from klayout -rd: case, source, out, and def, the routed DEF of the parent
# cell, where the instance's master and origin are looked up. In klayout a string given to
# sys.exit ends the script with status 0, so errors are printed and the status given apart.


def fail(message):
    print(f"move_instance: {message}", file=sys.stderr)
    sys.exit(1)


fields = {}
with open(case) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if words:
            fields[words[0]] = words[1:]
parent_name = fields["parent"][0]
instance_name = fields["instance"][0]
shift = [float(value) for value in fields["shift"]]

# The DEF escapes brackets, and synthesis appends the register's kind after a '$'.
units = None
placed = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_file) as handle:
    for line in handle:
        if units is None:
            found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            continue
        found = component.match(line)
        if found and found.group(1).replace("\\", "").split("$")[0] == instance_name:
            placed.append(found.groups())
if units is None:
    fail(f"{def_file} gives no UNITS DISTANCE MICRONS")
if len(placed) != 1:
    fail(f"{len(placed)} placed components named {instance_name} in {def_file}")
master = placed[0][1]
origin = [int(placed[0][2]) / units, int(placed[0][3]) / units]

layout = pya.Layout()
layout.read(source)
parent = layout.cell(parent_name)
if parent is None:
    fail(f"{source} has no cell {parent_name}")

# The DEF origin is the lower left corner of the placed cell boundary. In a merged top the
# partition's cells carry a suffix ($1), which is dropped to match the master.
boundary = layout.find_layer(100, 0)
matches = []
for instance in parent.each_inst():
    if instance.cell.name.split("$")[0] != master:
        continue
    corner = instance.cell.bbox_per_layer(boundary).transformed(instance.trans).p1
    if abs(corner.x * layout.dbu - origin[0]) < 1e-4 and abs(corner.y * layout.dbu - origin[1]) < 1e-4:
        matches.append(instance)
if len(matches) != 1:
    fail(f"{len(matches)} instances of {master} at {origin} in {parent_name}")

moved = matches[0]
moved.transform(pya.DTrans(shift[0], shift[1]).to_itype(layout.dbu))
print(f"moved {instance_name} ({master} at {origin}) in {parent_name} by {shift} um")
layout.write(out)
