# ============================================================================
# gds_picture.py   Layout picture of the streamed block
# ============================================================================

import os
import sys

import klayout.lay as lay

# GDS layer, datatype and colour, lowest drawn first
METALS = [
    (20, 0, "#8080ff"),  # M2
    (30, 0, "#40c040"),  # M3
    (40, 0, "#e08020"),  # M4
    (50, 0, "#c040c0"),  # M5
    (60, 0, "#20b0b0"),  # M6
    (70, 0, "#d04040"),  # M7
    (80, 0, "#808000"),  # M8
    (90, 0, "#404040"),  # M9
]

gds = os.environ["ICOV_GDS"]
png = os.environ["ICOV_PNG"]
if not os.path.isfile(gds):
    sys.exit(f"gds_picture: missing {gds}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for layer, datatype, colour in METALS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 760)
print(f"gds_picture: {png}")
