# ==========================================================================
# compare_abstract.py
# Outline and pins of the LEF abstract against the GDS
# ==========================================================================
#
# $PYTHON_EXE flow/compare_abstract.py PLATFORM LEF GDS TOP

import collections
import os
import re
import sys

import pya

platform, lef_file, gds_file, top = sys.argv[1:5]
metals = ["M%d" % index for index in range(1, 10)]

# --------------------------------------------------------------------------
# GDS layer numbers from the platform's KLayout map
# --------------------------------------------------------------------------

with open(os.path.join(platform, "KLayout", "asap7.lyt")) as stream:
    layer_map = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", stream.read())
    )
missing = [name for name in metals + [m + ".PIN" for m in metals] + ["DIEAREA"] if name not in layer_map]
if missing:
    sys.exit("compare_abstract.py: no GDS layer for %s in the platform's map" % ", ".join(missing))


def box_nm(layout, shape):
    """Bounding box of a shape in nm, as a tuple."""
    box = shape.bbox()
    scale = layout.dbu * 1000
    return tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top))


# --------------------------------------------------------------------------
# The abstract, read by KLayout's LEF reader
# --------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_pin_names = True
options.lefdef_config.pin_property_name = 1
lef = pya.Layout()
lef.read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), options)
lef.read(lef_file, options)
lef_cell = lef.cell(top)
if lef_cell is None:
    sys.exit("compare_abstract.py: no macro %s in %s" % (top, lef_file))

lef_outline = None
lef_pins = collections.defaultdict(set)
lef_obstructions = []
for index in lef.layer_indexes():
    name = lef.get_info(index).name
    shapes = list(lef_cell.shapes(index).each())
    if name == "OUTLINE":
        lef_outline = [box_nm(lef, shape) for shape in shapes]
    elif name.endswith(".PIN"):
        for shape in shapes:
            lef_pins[shape.property(1)].add((name[:-4], box_nm(lef, shape)))
    elif name.endswith(".OBS") and shapes:
        lef_obstructions.append(name[:-4])

# --------------------------------------------------------------------------
# The GDS, top cell only
# --------------------------------------------------------------------------

gds = pya.Layout()
gds.read(gds_file)
gds_cell = gds.cell(top)
if gds_cell is None:
    sys.exit("compare_abstract.py: no cell %s in %s" % (top, gds_file))


def gds_shapes(name):
    layer, datatype = layer_map[name]
    index = gds.find_layer(layer, datatype)
    return [] if index is None else list(gds_cell.shapes(index).each())


gds_outline = [box_nm(gds, shape) for shape in gds_shapes("DIEAREA")]
gds_pins = collections.defaultdict(set)
for metal in metals:
    for shape in gds_shapes(metal + ".PIN"):
        gds_pins[shape.property(1)].add((metal, box_nm(gds, shape)))

# The grid's M8 straps are drawn metal in the GDS, where the DEF has its
# supply pins on M9 alone; they are matched by the net of each shape.
gds_drawn = collections.defaultdict(set)
other_nets = collections.Counter()
for metal in ("M8", "M9"):
    for shape in gds_shapes(metal):
        net = shape.property(1)
        if net in ("VDD", "VSS"):
            gds_drawn[net].add((metal, box_nm(gds, shape)))
        else:
            other_nets[(metal, net)] += 1

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

faults = 0


def fault(text):
    global faults
    faults += 1
    if faults <= 20:
        print("compare_abstract.py: " + text)


print("outline   LEF %s   GDS %s   (nm)" % (lef_outline, gds_outline))
if not lef_outline or lef_outline != gds_outline:
    fault("outlines differ")
die = lef_outline[0] if lef_outline else (0, 0, 0, 0)

signal_names = sorted(set(lef_pins) - {"VDD", "VSS"})
gds_signal_names = sorted(set(gds_pins) - {"VDD", "VSS"})
for name in sorted(set(signal_names) ^ set(gds_signal_names)):
    fault("pin %s only in the %s" % (name, "LEF" if name in lef_pins else "GDS"))

edges = collections.Counter()
matched = 0
for name in signal_names:
    if name not in gds_pins:
        continue
    if lef_pins[name] != gds_pins[name]:
        fault("pin %s: LEF %s, GDS %s" % (name, sorted(lef_pins[name]), sorted(gds_pins[name])))
        continue
    matched += 1
    for layer, (left, bottom, right, top_edge) in lef_pins[name]:
        side = ("west" if left == die[0] else "east" if right == die[2] else
                "south" if bottom == die[1] else "north" if top_edge == die[3] else "inside")
        if side == "inside":
            fault("pin %s does not touch the outline" % name)
        edges[(side, layer)] += 1
print("signal pins   LEF %d   GDS %d   same name, layer and box %d" % (
    len(signal_names), len(gds_signal_names), matched))
for (side, layer), count in sorted(edges.items()):
    print("  %-6s %-3s %4d" % (side, layer, count))

for net in ("VDD", "VSS"):
    lef_shapes = lef_pins.get(net, set())
    for metal in ("M8", "M9"):
        lef_boxes = set(box for layer, box in lef_shapes if layer == metal)
        if metal == "M9":
            gds_boxes = set(box for layer, box in gds_pins.get(net, set()) if layer == metal)
            kind = "pin shapes"
        else:
            gds_boxes = set(box for layer, box in gds_drawn[net] if layer == metal)
            kind = "drawn straps"
        same = len(lef_boxes & gds_boxes)
        print("supply %s %s   LEF %d   GDS %d %s   same %d" % (net, metal, len(lef_boxes), len(gds_boxes), kind, same))
        if not lef_boxes or lef_boxes != gds_boxes:
            fault("%s on %s differs: %d only in the LEF, %d only in the GDS" % (
                net, metal, len(lef_boxes - gds_boxes), len(gds_boxes - lef_boxes)))

print("obstructions in the LEF on %s" % ", ".join(lef_obstructions))
if [layer for layer in lef_obstructions if layer not in metals[:7]]:
    fault("obstructions above M7")
for (metal, net), count in sorted(other_nets.items()):
    fault("%d shapes of %s on %s in the GDS, not covered by the LEF" % (count, net, metal))

print("compare_abstract.py: %d differences" % faults)
sys.exit(1 if faults else 0)
