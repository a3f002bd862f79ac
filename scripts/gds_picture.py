# =============================================================================
# gds_picture.py  PNG of the routed GDS for the README and runs/
# =============================================================================

# Usage: python3 scripts/gds_picture.py GDS LYP PNG, with the klayout module.
# Shows the metal and via layers above the cells' first metal, so that the
# routing and the supply grid are visible at the scale of the whole die.

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, lyp_path, png_path = sys.argv[1:4]

# GDS layer numbers of the kit's routing layers: Metal2 to TopMetal1, with
# the macro outlines drawn from the cells' boundary layer
SHOWN = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds_path, False)
view.load_layer_props(lyp_path)

shown = 0
for node in view.each_layer():
    visible = (node.source_layer, node.source_datatype) in SHOWN
    node.visible = visible
    shown += visible
if shown == 0:
    sys.exit(f"no layer of {sorted(SHOWN)} in {lyp_path}")

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1000)
print(f"wrote {png_path} with {shown} layers shown")
