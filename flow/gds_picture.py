import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# The macros' GDS cells are empty, so their outlines come from the LEF sizes and go on a layer
# of their own.
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
outline = layout.layer(1000, 0)
for inst in top.each_inst():
    name = inst.cell.name
    if not name.startswith("fakeregfile"):
        continue
    with open(os.path.join(lef_dir, f"{name}.lef")) as lef:
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
    box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    top.shapes(outline).insert(box)
if top.shapes(outline).is_empty():
    sys.exit("no macro found in the GDS")
# The empty macro cells would be drawn with their names, so they leave the picture's copy.
for inst in [inst for inst in top.each_inst() if inst.cell.name.startswith("fakeregfile")]:
    inst.delete()

# standard-cell area: the outlines of the placed logic cells, fill, decap and tap cells left out
cells = layout.layer(1002, 0)
area = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("fakeregfile", "FILLER", "DECAP", "TAPCELL")):
        continue
    area.insert(inst.bbox())
if area.is_empty():
    sys.exit("no standard cell found in the GDS")
# closed over the gaps between neighbouring cells, so that the area reads as one
close = round(0.5 / layout.dbu)
top.shapes(cells).insert(area.merged().sized(close).sized(-close))

# The grid is shown by its M5 straps, one thin line each. The M8 and M9 straps above them cover
# 92% of the die and would hide the cells.
grid = layout.layer(1001, 0)
straps = db.Region(top.begin_shapes_rec(layout.layer(50, 0))).merged()
if straps.is_empty():
    sys.exit("no M5 strap found in the GDS")
line = round(0.25 / layout.dbu)
lines = 0
for polygon in straps.each():
    box = polygon.bbox()
    # straps are 0.12 um wide and long, signal wires 0.024 um
    if box.width() < round(0.1 / layout.dbu) or box.height() < 20 * box.width():
        continue
    middle = box.center().x
    top.shapes(grid).insert(db.Box(middle - line // 2, box.bottom, middle + line // 2, box.top))
    lines += 1
if lines == 0:
    sys.exit("no vertical M5 strap found in the GDS")

# cell area in grey, the M5 straps in red, the macros in dark blue
styles = [
    ("1002/0", 0xbdbdbd, 0xbdbdbd, 0, False),
    ("1001/0", 0xcb181d, 0xcb181d, 0, False),
    ("1000/0", 0x08306b, 0x08306b, 0, False),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for source, fill, frame, dither, transparent in styles:
    props = lay.LayerProperties()
    props.source = f"{source}@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.transparent = transparent
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 670)
