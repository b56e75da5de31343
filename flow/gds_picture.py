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

# each M9 strap drawn as a thin line, so that the cells under it show
grid = layout.layer(1001, 0)
straps = db.Region(top.begin_shapes_rec(layout.layer(90, 0))).merged()
if straps.is_empty():
    sys.exit("no M9 strap found in the GDS")
line = round(0.15 / layout.dbu)
for polygon in straps.each():
    box = polygon.bbox()
    middle = box.center().x
    top.shapes(grid).insert(db.Box(middle - line // 2, box.bottom, middle + line // 2, box.top))

# cell rows (M1) in grey, the M9 straps in red, the macros in dark blue
styles = [
    ("19/0", 0xbdbdbd, 0xbdbdbd, 0, False),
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
