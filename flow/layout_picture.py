import re

import pya

# Variables come from klayout -rd: gds, lefs (the macros' abstracts), out, width, and
# zoom, a window of the die in um (x0,y0,x1,y1) that is drawn magnified below it.
width = int(width)
window = pya.DBox(*[float(value) for value in zoom.split(",")])

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()

ROUTING = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN = 251
BOUNDARY = 100
OUTLINE = 1000
SIGNAL_PIN = 1001
DETAIL = 2000

# MACRO SIZES
# The SRAMs have no layout of their own, so their cells are empty and their size comes
# from the abstract.
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.DBox(0, 0, float(size_x), float(size_y))

# OUTLINES
# Partitions and macros get a frame on a scratch layer that only the picture sees.
outline = layout.layer(OUTLINE, 0)
top.shapes(outline).insert(die)
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in sizes:
        top.shapes(outline).insert(sizes[cell.name].transformed(instance.dcplx_trans))
    elif cell.child_cells() > 0:
        top.shapes(outline).insert(instance.dbbox())
        for inner in cell.each_inst():
            if inner.cell.name in sizes:
                top.shapes(outline).insert(sizes[inner.cell.name].transformed(instance.dcplx_trans * inner.dcplx_trans))

# The empty macro cells would be drawn with their names.
for name in sizes:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())

# SIGNAL PINS
# The level's own signal pins are a fraction of a pixel, so each is drawn 2 um square. Only
# pins with a signal's label are taken, because most supply pins have no label at all.
LABEL = 2
signal_pins = layout.layer(SIGNAL_PIN, 0)
for number in ROUTING.values():
    pin_index = layout.find_layer(number, PIN)
    label_index = layout.find_layer(number, LABEL)
    if pin_index is None or label_index is None:
        continue
    signals = pya.Texts(top.shapes(label_index)).with_match("^(VDD|VSS)$", True)
    pins = pya.Region(top.shapes(pin_index)).interacting(signals)
    for polygon in pins.each():
        center = polygon.bbox().center().to_dtype(layout.dbu)
        top.shapes(signal_pins).insert(pya.DBox(center, center).enlarged(1.0, 1.0))

# MAGNIFIED WINDOW
# The window is flattened, and its cell boundaries, M1 and M2 move up by DETAIL, so that it
# shows the cell rows, which are far below one pixel in the whole view.
detail = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
detail.flatten(True)
for info in layout.layer_infos():
    source = layout.find_layer(info)
    if info.layer in (BOUNDARY, ROUTING["M1"], ROUTING["M2"]):
        detail.move(source, layout.layer(DETAIL + info.layer, info.datatype))
    else:
        detail.clear(source)
magnification = die.width() / window.width()
gap = die.height() * 0.04
placement = pya.DCplxTrans(magnification, 0, False, die.left - window.left * magnification,
                           die.bottom - gap - window.top * magnification)
top.insert(pya.DCellInstArray(detail.cell_index(), placement))
top.shapes(outline).insert(window)
top.shapes(outline).insert(window.transformed(placement))

# LAYERS
# The kit's layer properties colour every metal near white, which leaves the routing layers
# indistinguishable, so they get distinct colours here, each upper layer over the lower.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

COLOURS = {"M1": 0x3c6cff, "M2": 0xff3030, "M3": 0x20d020, "M4": 0xd8e850, "M5": 0xe040a0,
           "M6": 0x1890b0, "M7": 0xa06030}


def add_layer(name, source, fill, frame, pattern, line_width=1):
    properties = pya.LayerProperties()
    properties.name = name
    properties.source = f"{source}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


for name, number in ROUTING.items():
    add_layer(name, f"{number}/0", COLOURS[name], COLOURS[name], 0)
    add_layer(f"{name} pin", f"{number}/{PIN}", COLOURS[name], COLOURS[name], 0)
add_layer("cell boundary", f"{DETAIL + BOUNDARY}/0", 0x282828, 0x808080, 0)
for name in ("M1", "M2"):
    add_layer(name, f"{DETAIL + ROUTING[name]}/0", COLOURS[name], COLOURS[name], 5)
    add_layer(f"{name} pin", f"{DETAIL + ROUTING[name]}/{PIN}", 0xffffff, 0xffffff, 5)
add_layer("signal pin", f"{SIGNAL_PIN}/0", 0xffff00, 0xffff00, 0)
add_layer("outline", f"{OUTLINE}/0", 0xffffff, 0xffffff, 1, 2)

# IMAGE
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
box = top.dbbox().enlarged(die.width() * 0.01, die.width() * 0.01)
height = int(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
