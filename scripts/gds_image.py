# ============================================================================
# gds_image.py    Routed layout picture from the final GDS
# ============================================================================
#
# $PYTHON_EXE scripts/gds_image.py GDS LYP PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_props, png = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
