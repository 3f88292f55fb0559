import pya

# Variables come from klayout -rd: design, lefs, gds, tech, out.
lef_files = lefs.split()
gds_files = gds.split() if gds else []

# LAYOUT FROM DEF
# The kit's technology file carries the layer map for LEF and DEF. LEF paths are given whole,
# because the technology file would take them relative to the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that a GDS file defines replaces the abstract that the LEF gave. Macros without a
# GDS keep their abstract and stay black boxes.
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

abstract = sorted(cell.name for cell in layout.each_cell()
                  if cell.cell_index() != top.cell_index() and cell.name not in replaced
                  and not cell.name.startswith("VIA") and cell.parent_cells() > 0)
print(f"stream: {len(replaced)} cells from GDS, {len(abstract)} kept as abstracts: {' '.join(abstract[:20])}")

layout.write(out)
