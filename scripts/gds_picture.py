# klayout -zz -r scripts/gds_picture.py -rd gds=build/rru_top/final.gds -rd png=doc/rru_top_routed.png
#   [-rd def=build/rru_top/final.def, for the partitions' names] [-rd width=1600]
import struct
import sys
import zlib

import pya

# Name, GDS layer and colour. The layers are drawn solid and in order, with three times oversampling, so a layer
# above shows a lower one through its gaps.
METALS = [("M2", 20, "#1f77b4"), ("M3", 30, "#2ca02c"), ("M4", 40, "#d62728"),
          ("M5", 50, "#ff7f0e"), ("M6", 60, "#9467bd"), ("M7", 70, "#17becf")]
MARKS = (9999, 0)


def fail(message):
    print(f"gds picture: FAIL, {message}")
    sys.exit(1)


# Adds a text chunk after the header, so the file names the script and the layout it came from.
def stamp_png(path, text):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Software\x00" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def partition_names(path):
    names = {}
    if not path:
        return names
    units = 1000
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if len(words) > 7 and words[0] == "-" and words[2] == "rru_bank" and words[4] in ("FIXED", "PLACED"):
            names[(round(int(words[6]) / units, 3), round(int(words[7]) / units, 3))] = words[1]
        if words[:1] == ["NETS"]:
            break
    return names


gds_path = globals().get("gds")
png_path = globals().get("png")
def_path = globals().get("def")
pixels = int(globals().get("width", "1600"))
if not gds_path or not png_path:
    fail("give -rd gds=LAYOUT.gds -rd png=PICTURE.png")

# LAYOUT
view = pya.LayoutView()
view.set_config("drawing-workers", "1")
try:
    index = view.load_layout(gds_path, True)
except RuntimeError as error:
    fail(f"{gds_path} not read: {error}")
layout = view.cellview(index).layout()
top = layout.cell("rru_top")
if top is None:
    fail(f"{gds_path} has no cell rru_top")
partitions = [inst for inst in top.each_inst() if inst.cell.name == "rru_bank"]
if len(partitions) != 8:
    fail(f"{len(partitions)} partitions in rru_top, expected eight")
if any(inst.cell.bbox().empty() for inst in partitions):
    fail("the partitions' layout is not merged into the GDS")

# OUTLINES, NAMES AND LEGEND
# Drawn on a layer of their own in the top cell, which is not written back.
marks = layout.layer(*MARKS)
die = top.dbbox()
frame = 1.2
for inst in sorted(partitions, key=lambda i: (-i.dbbox().bottom, i.dbbox().left)):
    box = inst.dbbox()
    outer = pya.DPolygon(box.enlarged(frame / 2, frame / 2))
    outer.insert_hole(box.enlarged(-frame / 2, -frame / 2))
    top.shapes(marks).insert(outer)
outer = pya.DPolygon(die.enlarged(frame, frame))
outer.insert_hole(die)
top.shapes(marks).insert(outer)
# Labels are drawn as polygons, because texts would also show the cells' own labels.
lettering = pya.TextGenerator.default_generator()


def label(text, x, y, size):
    shapes = lettering.text(text, layout.dbu, size)
    top.shapes(marks).insert(shapes.transformed(pya.ICplxTrans(1.0, 0, False, int(x / layout.dbu), int(y / layout.dbu))))


names = partition_names(def_path)
for inst in partitions:
    box = inst.dbbox()
    name = names.get((round(box.left, 3), round(box.bottom, 3)))
    if name:
        label(name, box.left + 3, box.top - 9, 6)
if def_path and len(names) != 8:
    fail(f"{len(names)} partitions named in {def_path}, expected eight")

legend_x = die.right + 8
for row, (name, number, colour) in enumerate(METALS):
    y = die.top - 20 - row * 22
    top.shapes(layout.layer(number, 0)).insert(pya.DBox(legend_x, y, legend_x + 14, y + 10))
    label(name, legend_x + 18, y + 1, 8)

# VIEW
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", globals().get("oversampling", "3"))
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.cellview(index).set_cell_name("rru_top")
view.clear_layers()
for name, number, colour in METALS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{MARKS[0]}/{MARKS[1]}@1"
properties.name = "outlines"
properties.fill_color = properties.frame_color = 0x000000
properties.dither_pattern = 0
properties.width = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()

# IMAGE
area = pya.DBox(die.left - 6, die.bottom - 6, legend_x + 60, die.top + 6)
height = int(pixels * area.height() / area.width())
view.zoom_box(area)
view.save_image(png_path, pixels, height)
stamp_png(png_path, f"scripts/gds_picture.py from {gds_path}, layers M2 to M7 and the partitions' outlines")
print(f"gds picture: {png_path}, {pixels} x {height} px, from {gds_path}")
