# ============================================================================
# picture_draw.py   Layout picture from the dumped shapes
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

# Legend entry, fill colour and the units or kinds that it covers
GROUPS = [
    ("correlator array",        "#3a6fd8", ["u_corr"]),
    ("channel array",           "#2e9e5b", ["u_chan", "u_chan_sram"]),
    ("covariance synthesizer",  "#c2418a", ["u_synth"]),
    ("detector",                "#d8382f", ["u_detector"]),
    ("ingress, energy meter",   "#e8932a", ["u_ingress"]),
    ("Gold generator",          "#b89b10", ["u_gold"]),
    ("read sequencer, broadcast", "#22aab8", ["u_sequencer", "u_broadcast", "u_sample_buf", "u_hyp_buf"]),
    ("output ring, egress",     "#7d52c4", ["u_ring", "u_egress"]),
    ("control, register port",  "#5a5a14", ["u_control", "u_regfile", "u_bridge"]),
    ("clock tree, other",       "#c4c4c4", ["clock", "other"]),
    ("SRAM macro",              "#303030", ["macro"]),
    ("signal pin",              "#000000", ["pin"]),
]
OUTLINE = "#707070"
LEGEND_TEXT = "#000000"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("icov")
group_of = {kind: number for number, (_, _, kinds) in enumerate(GROUPS) for kind in kinds}
layers = [layout.layer(number + 1, 0) for number in range(len(GROUPS))]
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

die = notch = None
unknown = set()
with open(os.environ["ICOV_RECTS"]) as rects:
    for line in rects:
        kind, *values = line.split()
        x1, y1, x2, y2 = (int(value) for value in values)
        if kind == "die":
            die = db.Box(x1, y1, x2, y2)
            continue
        if kind == "notch":
            notch = db.Box(x1, y1, x2, y2)
            continue
        if kind == "pin":
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            x1, y1, x2, y2 = x - 700, y - 700, x + 700, y + 700
        if kind not in group_of:
            unknown.add(kind)
            continue
        top.shapes(layers[group_of[kind]]).insert(db.Box(x1, y1, x2, y2))
if die is None or notch is None:
    raise SystemExit("picture_draw: no die or notch in the shapes")
if unknown:
    raise SystemExit(f"picture_draw: shapes of no legend entry: {', '.join(sorted(unknown))}")

# L outline as a band 0.5 um wide inside the die edge
block = db.Region(die) - db.Region(notch)
top.shapes(outline_layer).insert(block - block.sized(-500))

# Legend in the notch, whose area is outside the block
generator = db.TextGenerator.default_generator()
height = 4.6
pitch = min(7.4, (notch.height() * layout.dbu - 6.0) / len(GROUPS))
x = notch.left * layout.dbu + 6.0
y = notch.top * layout.dbu - 4.0 - pitch
for number, (label, _, _) in enumerate(GROUPS):
    swatch = db.DBox(x, y, x + 6.0, y + height).to_itype(layout.dbu)
    top.shapes(layers[number]).insert(swatch)
    text = generator.text(label, layout.dbu, height / generator.dheight())
    top.shapes(text_layer).insert(text.moved(db.DVector(x + 9.0, y).to_itype(layout.dbu)))
    y -= pitch

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = [(f"{number + 1}/0", colour) for number, (_, colour, _) in enumerate(GROUPS)]
styles += [("100/0", OUTLINE), ("101/0", LEGEND_TEXT)]
for source, colour in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(-2, -2, die.right * layout.dbu + 2, die.top * layout.dbu + 2))
width = int(os.environ.get("ICOV_PNG_WIDTH", "1200"))
view.save_image(os.environ["ICOV_PNG"], width, round(width * (die.height() + 4000) / (die.width() + 4000)))
print(f"picture_draw: {os.environ['ICOV_PNG']}")
