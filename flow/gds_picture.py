import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# routed layout with the platform's layer colours, cell outlines hidden
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.load_layout(gds, True))
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 670)
