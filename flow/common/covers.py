# Abstract covers per layer from a routed block's own metal
#
# klayout -zz -r flow/common/covers.py -rd gds=6_final.gds -rd lef_in=raw.lef
#   -rd lef_out=block.lef [-rd layers="M1 M2 M3 M4 M5 M6"]
#
# The cover of each layer that holds the block's metal is the extent of
# that metal, grown by a spacing, and runs out to the block's edge on each
# edge that holds signal pins. Each pin is cut out of its layer's cover two
# tracks to either side, from the block's edge to the pin's inner end, so
# that the parent can reach it on its track. Metal of other nets inside a
# cut stays covered, as drawn.
#
# The extent alone left a strip inside the block's pin edges where the
# block has no metal on that layer (0.37 um on M6 at the lane's inner
# edge). The parent's router ran wires into that strip beside the pins and
# shorted them to the block's supply pins and to the cover there (run
# top-17). Along the edges without pins, the lane's outer edges on the
# die's edges, the strips stay: the parent's bus nets jog on M6 there under
# their M7 pins, and with every layer covered over the whole outline they
# were pushed over the lanes on M6 (371 markers in top-18's detailed
# routing, against one in top-17's).
#
# With the layer above a pin covered, the parent reaches the pin on its own
# layer alone. At one track to either side, the cover's edge stood 0.048 um
# from the pin, and a cover wider than 0.025 um needs 0.072 (the kit's
# spacing table on M4 and M5): the detailed router found no access point
# on the lane's first AFE pin (DRT-0073), whose neighbour on one side is
# the cover itself. And another net's metal inside a cut, grown by the
# spacing, came within 0.008 um of a neighbouring pin; the router keeps
# the rules against that metal as drawn.

import re
import sys

import pya

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_PURPOSE = 251

# A cut at the block's edge runs this far past it, so that no sliver of
# cover is left along the edge
GROWTH = 0.064

# Tracks cut out to either side of a pin
CUT_TRACKS = 2

PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}
VERTICAL = {"M1", "M3", "M5", "M7"}


def fail(message):
    print(f"covers: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)", text, re.M)
    if not match:
        fail(f"no MACRO in {path}")
    name = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((pin.group(1), layer, [float(value) for value in words[1:5]]))
    return text, name, float(size.group(1)), float(size.group(2)), pins


def region_of(layout, cell, layer, purpose, box=None):
    index = layout.find_layer(layer, purpose)
    if index is None:
        return pya.Region()
    if box is None:
        return pya.Region(cell.begin_shapes_rec(index))
    return pya.Region(cell.begin_shapes_rec_touching(index, box))


gds = globals().get("gds")
lef_in = globals().get("lef_in")
lef_out = globals().get("lef_out")
if not (gds and lef_in and lef_out):
    fail("give -rd gds, -rd lef_in and -rd lef_out")
layers = (globals().get("layers") or "M1 M2 M3 M4 M5 M6").split()

text, name, width, height, pins = read_lef(lef_in)
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(name)
if cell is None:
    fail(f"{gds} has no cell {name}")
dbu = layout.dbu
die = pya.Box(0, 0, round(width / dbu), round(height / dbu))
if cell.bbox() != die and not die.contains(cell.bbox()):
    fail(f"{name} in {gds} is {cell.dbbox()}, the LEF says {width} x {height}")

# Every signal pin's shape on each layer: within a neighbour's cut, a
# pin's metal is its own, not another net's
pin_shapes = {}
for pin_name, pin_layer, (x0, y0, x1, y1) in pins:
    pin_shapes.setdefault(pin_layer, pya.Region()).insert(
        pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))

# The edges that hold signal pins
pin_edges = set()
for pin_name, pin_layer, (x0, y0, x1, y1) in pins:
    if abs(x0) < 1e-6:
        pin_edges.add("left")
    if abs(x1 - width) < 1e-6:
        pin_edges.add("right")
    if abs(y0) < 1e-6:
        pin_edges.add("bottom")
    if abs(y1 - height) < 1e-6:
        pin_edges.add("top")
print(f"covers: pins on the {', '.join(sorted(pin_edges))} edges")

lines = []
for layer in layers:
    drawn = layout.find_layer(GDS_LAYERS[layer], 0)
    if drawn is None:
        fail(f"{gds} has no {layer}")
    extent = cell.bbox_per_layer(drawn)
    if extent.empty():
        continue
    grow = round(GROWTH / dbu)
    extent = extent.enlarged(grow, grow) & die
    # Out to the block's edge on each edge that holds signal pins
    if "left" in pin_edges:
        extent.left = die.left
    if "right" in pin_edges:
        extent.right = die.right
    if "bottom" in pin_edges:
        extent.bottom = die.bottom
    if "top" in pin_edges:
        extent.top = die.top
    cover = pya.Region(extent)

    # Cuts at this layer's pins, less the other nets' metal that they touch
    for pin_name, pin_layer, (x0, y0, x1, y1) in pins:
        if pin_layer != layer:
            continue
        pin = pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        side = round(CUT_TRACKS * PITCH[layer] / dbu)
        if layer in VERTICAL:
            cut = pya.Box(pin.left - side, pin.bottom, pin.right + side, pin.top)
        else:
            cut = pya.Box(pin.left, pin.bottom - side, pin.right, pin.top + side)
        if pin.left == 0:
            cut.left = die.left - grow
        if pin.right == die.right:
            cut.right = die.right + grow
        if pin.bottom == 0:
            cut.bottom = die.bottom - grow
        if pin.top == die.top:
            cut.top = die.top + grow
        metal = region_of(layout, cell, GDS_LAYERS[layer], 0, cut) \
            + region_of(layout, cell, GDS_LAYERS[layer], PIN_PURPOSE, cut)
        metal.merge()
        own = metal.interacting(pin_shapes[layer])
        other = metal - own
        cover -= pya.Region(cut) - other

    cover.merge()
    rectangles = cover.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
    lines.append(f"    LAYER {layer} ;")
    for polygon in rectangles.each():
        box = polygon.bbox()
        if not polygon.is_box():
            fail(f"{layer} cover has a shape that is not a rectangle: {polygon}")
        lines.append("      RECT {:.4f} {:.4f} {:.4f} {:.4f} ;".format(
            box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

if not lines:
    fail(f"{name} has no metal on {' '.join(layers)}")
obstructions = "  OBS\n" + "\n".join(lines) + "\n  END\n"
old = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if old:
    text = text[:old.start()] + obstructions + text[old.end():]
else:
    end = re.search(rf"^END {re.escape(name)}$", text, re.M)
    if not end:
        fail(f"no END {name} in {lef_in}")
    text = text[:end.start()] + obstructions + text[end.start():]
with open(lef_out, "w") as stream:
    stream.write(text)
print(f"covers: {name}, {sum(1 for line in lines if 'RECT' in line)} rectangles on "
      f"{sum(1 for line in lines if 'LAYER' in line)} layers, {len(pins)} pin shapes cut")
