# ============================================================================
# handoff_check_lef.py   Abstract against the streamed block
# ============================================================================

import os
import re
import sys

import klayout.db as db

failures = []


def fail(message):
    failures.append(message)
    print(f"error: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

lef_path = os.environ["ICOV_LEF"]
gds_path = os.environ["ICOV_GDS"]
tech_path = os.environ["ICOV_LAYOUT_TECH"]
notch_x, notch_y, die_x, die_y = (float(value) for value in os.environ["ICOV_NOTCH"].split())
for path in (lef_path, gds_path, tech_path):
    if not os.path.isfile(path):
        sys.exit(f"LEF CHECK FAIL: missing {path}")

# LEF layer names to GDS layers, from the layer map of the kit's KLayout
# technology ('M4 : 40/0', 'M4.PIN : 40/251', 'M4.LABEL : 40/2')
with open(tech_path) as tech:
    mapping = dict(re.findall(r"'([A-Za-z0-9.]+) : (\d+/\d+)'", tech.read()))
metals = [f"M{level}" for level in range(1, 10)]
for name in metals:
    for suffix in ("", ".PIN", ".LABEL"):
        if name + suffix not in mapping:
            sys.exit(f"LEF CHECK FAIL: the layer map of {tech_path} has no {name}{suffix}")
die_layer = tuple(int(part) for part in mapping["DIEAREA"].split("/"))


def gds_layer(name, suffix=""):
    layer, datatype = mapping[name + suffix].split("/")
    return int(layer), int(datatype)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

with open(lef_path) as lef:
    tokens = re.sub(r"#[^\n]*", "", lef.read()).replace(";", " ; ").split()

size = None
pins = {}
obstructions = {}
position = 0


def statement():
    global position
    end = tokens.index(";", position)
    words = tokens[position:end]
    position = end + 1
    return words


def shapes_until_end(target):
    global position
    layer = None
    while tokens[position] != "END":
        words = statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:]]
            if words[0] == "RECT":
                values = [values[0], values[1], values[2], values[1], values[2], values[3], values[0], values[3]]
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            target.setdefault(layer, []).append(db.DPolygon(points))
    position += 1


while position < len(tokens):
    word = tokens[position]
    if word == "SIZE":
        size = (float(tokens[position + 1]), float(tokens[position + 3]))
        position += 5
    elif word == "PIN":
        name = tokens[position + 1]
        position += 2
        pin = {"shapes": {}}
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "PORT":
                position += 1
                shapes_until_end(pin["shapes"])
            else:
                words = statement()
                pin[words[0]] = words[1]
        position += 2
        pins[name] = pin
    elif word == "OBS":
        position += 1
        shapes_until_end(obstructions)
    else:
        position += 1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()


def region_of(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def to_region(polygons):
    region = db.Region()
    for polygon in polygons:
        region.insert(polygon.to_itype(dbu))
    return region.merged()


def area(region):
    return region.area() * dbu * dbu


die_box = db.DBox(0, 0, die_x, die_y).to_itype(dbu)
notch = db.Region(db.DBox(notch_x, notch_y, die_x, die_y).to_itype(dbu))
outline = db.Region(die_box) - notch

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

box = top.dbbox()
if size is None or abs(size[0] - box.width()) > 1e-6 or abs(size[1] - box.height()) > 1e-6 or box.left != 0 or box.bottom != 0:
    fail(f"LEF SIZE {size} against the GDS box {box}")
overlap = to_region(obstructions.pop("OVERLAP", []))
if not (overlap ^ outline).is_empty():
    fail("the OVERLAP outline of the LEF is not the L")
if not (region_of(die_layer) ^ outline).is_empty():
    fail(f"the die outline of the GDS on {die_layer[0]}/{die_layer[1]} is not the L")
in_notch = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    inside = area(region_of((info.layer, info.datatype)) & notch)
    if inside > 0:
        in_notch.append(f"{info.layer}/{info.datatype}")
if in_notch:
    fail(f"GDS shapes in the notch on {', '.join(in_notch)}")

# ----------------------------------------------------------------------------
# Signal and supply pins
# ----------------------------------------------------------------------------

def key(box):
    return tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))


gds_pins = {}
for name in metals:
    shapes = region_of(gds_layer(name, ".PIN")).merged()
    label_index = layout.find_layer(*gds_layer(name, ".LABEL"))
    if label_index is None:
        continue
    for text in top.shapes(label_index).each():
        if not text.is_text():
            continue
        point = text.text_dpos
        for polygon in shapes.each():
            if polygon.to_dtype(dbu).inside(point) or polygon.to_dtype(dbu).bbox().contains(point):
                gds_pins.setdefault(text.text_string, set()).add((name, key(polygon.to_dtype(dbu).bbox())))

signal = {name: pin for name, pin in pins.items() if pin.get("USE") not in ("POWER", "GROUND")}
supply = {name: pin for name, pin in pins.items() if pin.get("USE") in ("POWER", "GROUND")}
missing = extra = 0
for name, pin in signal.items():
    lef_shapes = {(layer, key(polygon.bbox())) for layer, polygons in pin["shapes"].items() for polygon in polygons}
    gds_shapes = gds_pins.get(name, set())
    if lef_shapes != gds_shapes:
        missing += len(lef_shapes - gds_shapes)
        extra += len(gds_shapes - lef_shapes)
        if missing + extra <= 10:
            fail(f"pin {name}: LEF {sorted(lef_shapes)} against GDS {sorted(gds_shapes)}")
unlisted = sorted(set(gds_pins) - set(pins))
if unlisted:
    fail(f"GDS pin labels without a LEF pin: {', '.join(unlisted[:10])}")
if missing + extra > 10:
    fail(f"{missing} LEF pin shapes not in the GDS and {extra} GDS pin shapes not in the LEF")

supply_lines = []
for name in ("M8", "M9"):
    lef_region = to_region([polygon for pin in supply.values() for polygon in pin["shapes"].get(name, [])])
    gds_region = region_of(gds_layer(name, ".PIN")).merged()
    if not (lef_region ^ gds_region).is_empty():
        fail(f"supply pins on {name} differ from the GDS pin shapes by {area(lef_region ^ gds_region):.3f} um2")
    counts = ", ".join(f"{net} {len(pin['shapes'].get(name, []))}" for net, pin in sorted(supply.items()))
    supply_lines.append(f"{name} {counts} straps")
for net, pin in supply.items():
    if any(layer not in ("M8", "M9") for layer in pin["shapes"]):
        fail(f"supply pin {net} has shapes off M8 and M9")
    for layer, polygons in pin["shapes"].items():
        label_index = layout.find_layer(*gds_layer(layer, ".LABEL"))
        labels = [text.text_dpos for text in top.shapes(label_index).each() if text.is_text() and text.text_string == net]
        if not labels or not any(polygon.bbox().contains(point) for point in labels for polygon in polygons):
            fail(f"no {net} label of the GDS lies on its {layer} pins in the LEF")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

obstructed = [name for name in metals if name in obstructions]
if obstructed != metals[:7] or set(obstructions) - set(obstructed):
    fail(f"obstructions on {sorted(obstructions)}, not on M1 to M7 alone")
# Metal in a pin's cut that touches the pin is the pin's own wire, since
# touching shapes are one net.
uncovered = []
own = []
for name in metals:
    pin_region = to_region([polygon for pin in pins.values() for polygon in pin["shapes"].get(name, [])])
    cover = to_region(obstructions.get(name, [])) + pin_region
    if area(cover & notch) > 0:
        fail(f"obstructions or pins on {name} cover the notch")
    bare = (region_of(gds_layer(name)) - cover - notch).merged()
    touching = bare.interacting(pin_region)
    if not touching.is_empty():
        own.append(f"{name} {touching.count()}")
    loose = bare.not_interacting(pin_region)
    if not loose.is_empty():
        uncovered.append(f"{name} {area(loose):.3f} um2 in {loose.count()} shapes")
if uncovered:
    fail(f"GDS metal outside the LEF's obstructions and pins: {', '.join(uncovered)}")

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

edges = {}
for name, pin in signal.items():
    for layer, polygons in pin["shapes"].items():
        for polygon in polygons:
            box = polygon.bbox()
            if box.left == 0:
                edge, along = "west", box.center().y
            elif box.bottom == 0:
                edge, along = "south", box.center().x
            elif abs(box.right - notch_x) < 1e-6 and box.bottom >= notch_y:
                edge, along = "notch west", box.center().y
            elif abs(box.top - notch_y) < 1e-6 and box.left >= notch_x:
                edge, along = "notch south", box.center().x
            else:
                fail(f"pin {name} lies on no edge of the L: {box}")
                continue
            edges.setdefault((edge, layer), []).append(along)

print(f"LEF {lef_path} against GDS {gds_path}")
print(f"outline  SIZE {size[0]:.3f} x {size[1]:.3f} um, OVERLAP and GDS {die_layer[0]}/{die_layer[1]} the L less "
      f"the notch {notch_x:.3f} {notch_y:.3f} to {die_x:.3f} {die_y:.3f}; GDS layers in the notch: {len(in_notch)}")
print(f"pins     {len(signal)} signal pins, {missing} LEF shapes not in the GDS, {extra} GDS shapes not in the LEF")
print(f"supply   {'; '.join(supply_lines)}, equal to the GDS pin shapes")
print(f"obs      {sum(len(obstructions[name]) for name in obstructed)} rectangles on {', '.join(obstructed)}, none in the notch;"
      f" GDS metal outside them and the pins: {len(uncovered)} layers, beside those touching a pin ({', '.join(own) or 'none'})")
print(f"{'edge':<12} {'layer':<6} {'pins':>5} {'first':>9} {'last':>9} {'pitch':>7}")
for (edge, layer), positions in sorted(edges.items()):
    positions.sort()
    pitch = min((b - a for a, b in zip(positions, positions[1:])), default=0.0)
    print(f"{edge:<12} {layer:<6} {len(positions):>5} {positions[0]:>9.3f} {positions[-1]:>9.3f} {pitch:>7.3f}")
if failures:
    sys.exit(f"LEF CHECK FAIL: {len(failures)} differences")
print("LEF CHECK PASS")
