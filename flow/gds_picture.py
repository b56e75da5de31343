import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

# signal layers M2 to M7 of the routed layout, one colour each; the M8 and M9 grid is left out
layers = [(20, 0, 0x9ecae1), (30, 0, 0x4292c6), (40, 0, 0x74c476), (50, 0, 0xfd8d3c),
          (60, 0, 0xe7298a), (70, 0, 0x6a51a3)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for layer, datatype, colour in layers:
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 670)
