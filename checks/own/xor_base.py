import os
import sys
import time

import pya

# Variables come from klayout -rd: base, revised, key, and partition for a level that holds
# hardened partitions.
settings = globals()
base_path = settings.get("base", "")
revised_path = settings.get("revised", "")
key = settings.get("key", "xor_base")
partition = settings.get("partition", "")
THREADS = 4

# LAYERS BELOW M1
# Every datatype of each layer number is compared. Cell boundaries and component outlines
# are not masks, but they move with any placed instance, so they are held too.
BASE_LAYERS = [
    ("well", 1),
    ("fin", 2),
    ("substrate pin", 3),
    ("gate poly", 7),
    ("dummy gate", 8),
    ("gate cut", 10),
    ("active", 11),
    ("n implant", 12),
    ("p implant", 13),
    ("gate contact LIG", 16),
    ("trench contact LISD", 17),
    ("V0", 18),
    ("V0 label", 29),
    ("source-drain trench", 88),
    ("SLVT", 97),
    ("LVT", 98),
    ("SRAM marker", 99),
    ("cell boundary", 100),
    ("component outline", 101),
    ("SRAM threshold", 110),
]

# M1 AND ABOVE
UPPER_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}

# The merge writes the DEF's placement blockages on 31 and the die area on 235. Neither is
# a mask, and both come from the floorplan, which the respin keeps.
MARKER_LAYERS = {31: "placement blockage", 235: "die area"}


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {key}: {text}")
    return 0 if passed else 1


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def datatypes(layout, number):
    return {info.datatype for info in layout.layer_infos() if info.layer == number}


def region(layout, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index), store)


# Labels are compared as small boxes, one set for each string, which keeps them hierarchical.
def label_strings(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return set()
    return {shape.text.string for cell in layout.each_cell() for shape in cell.shapes(index).each(pya.Shapes.STexts)}


def labels(layout, number, datatype, string, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Texts(layout.top_cell().begin_shapes_rec(index), store).with_text(string, False).polygons(1)


def partition_content(layout, name, store):
    cell = layout.cell(name)
    if cell is None:
        return None
    placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell_index == cell.cell_index())
    index = layout.find_layer(7, 0)
    gates = 0 if index is None else pya.Region(cell.begin_shapes_rec(index), store).count()
    return placed, gates


def main():
    started = time.time()
    for path in (base_path, revised_path):
        if not path or not os.path.isfile(path):
            return verdict(False, f"missing GDS {path or '(none given)'}")
    print(f"base {base_path}\nrevised {revised_path}")

    base = read(base_path)
    revised = read(revised_path)
    print(f"read both in {time.time() - started:.1f} s")
    if abs(base.dbu - revised.dbu) > 1e-12:
        return verdict(False, f"database units differ: {base.dbu} and {revised.dbu}")
    if base.top_cell().name != revised.top_cell().name:
        return verdict(False, f"top cells differ: {base.top_cell().name} and {revised.top_cell().name}")

    store = pya.DeepShapeStore()
    store.threads = THREADS
    problems = []

    # PARTITION CONTENT
    # The top is compared with its partitions merged in. A partition kept as an abstract
    # carries no gate, so its inside would escape the comparison.
    if partition:
        for label, layout in (("base", base), ("revised", revised)):
            content = partition_content(layout, partition, store)
            if content is None:
                problems.append(f"{label} has no cell {partition}")
                continue
            placed, gates = content
            print(f"{label}: {placed} instances of {partition}, {gates} gate shapes in each")
            if placed == 0 or gates == 0:
                problems.append(f"{label} holds {partition} without its layout")

    # UNCLASSIFIED LAYERS
    known = {number for _, number in BASE_LAYERS} | set(UPPER_LAYERS) | set(MARKER_LAYERS)
    for label, layout in (("base", base), ("revised", revised)):
        for info in layout.layer_infos():
            if info.layer not in known:
                problems.append(f"{label} carries layer {info.layer}/{info.datatype}, which is not classified")

    # XOR
    print(f"{'layer':<22} {'GDS':>7} {'base':>10} {'revised':>10} {'differences':>11}")
    compared = 0
    shapes_seen = 0
    differing_layers = []
    for name, number in BASE_LAYERS:
        found = sorted(datatypes(base, number) | datatypes(revised, number))
        if not found:
            print(f"{name:<22} {number:>5}/* {'-':>10} {'-':>10} {'-':>11}")
            continue
        for datatype in found:
            layer_started = time.time()
            base_shapes = region(base, number, datatype, store)
            revised_shapes = region(revised, number, datatype, store)
            difference = (base_shapes ^ revised_shapes).count()
            base_count = base_shapes.count()
            revised_count = revised_shapes.count()
            for string in sorted(label_strings(base, number, datatype) | label_strings(revised, number, datatype)):
                base_labels = labels(base, number, datatype, string, store)
                revised_labels = labels(revised, number, datatype, string, store)
                difference += (base_labels ^ revised_labels).count()
                base_count += base_labels.count()
                revised_count += revised_labels.count()
            shapes_seen += base_count + revised_count
            compared += 1
            gds_layer = f"{number}/{datatype}"
            print(f"{name:<22} {gds_layer:>7} {base_count:>10} {revised_count:>10} {difference:>11}"
                  f"  ({time.time() - layer_started:.1f} s)")
            if difference:
                differing_layers.append(f"{name} {gds_layer} {difference}")

    elapsed = time.time() - started
    if shapes_seen == 0:
        problems.append("no layer below M1 holds a shape in either file")
    if differing_layers:
        problems.insert(0, f"{len(differing_layers)} layers below M1 differ: {', '.join(differing_layers)}")
    if problems:
        return verdict(False, f"{'; '.join(problems)} ({elapsed:.0f} s)")
    return verdict(True, f"no difference on {compared} layers below M1 of {base.top_cell().name} ({elapsed:.0f} s)")


try:
    status = main()
except Exception as error:
    status = verdict(False, f"the comparison stopped: {type(error).__name__}: {error}")
sys.exit(status)
