import sys

import pya

# Variables come from klayout -rd: case, source, out.
fields = {}
with open(case) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if words:
            fields[words[0]] = words[1:]
parent_name = fields["parent"][0]
master = fields["master"][0]
origin = [float(value) for value in fields["origin"]]
shift = [float(value) for value in fields["shift"]]

layout = pya.Layout()
layout.read(source)
parent = layout.cell(parent_name)
if parent is None:
    sys.exit(f"{source} has no cell {parent_name}")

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
    sys.exit(f"{len(matches)} instances of {master} at {origin} in {parent_name}")

moved = matches[0]
moved.transform(pya.DTrans(shift[0], shift[1]).to_itype(layout.dbu))
print(f"moved {master} at {origin} in {parent_name} by {shift} um")
layout.write(out)
