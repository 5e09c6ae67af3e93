# ==========================================================================
# unit_image.py
# Layout picture with cells by unit and named macros
# ==========================================================================
#
# QT_QPA_PLATFORM=offscreen klayout -z -r flow/unit_image.py -rd table=TABLE -rd out_file=PNG

import re

import pya


# klayout ends with status 0 after sys.exit, so an error is raised instead.
def fail(message):
    raise RuntimeError("unit_image.py: " + message)


# --------------------------------------------------------------------------
# Units and colours
# --------------------------------------------------------------------------

keys = [
    ("lane 0",                  0x4e79a7, ["lane0"]),
    ("lane 1",                  0xf28e2b, ["lane1"]),
    ("lane 2",                  0x59a14f, ["lane2"]),
    ("lane 3",                  0xe15759, ["lane3"]),
    ("bank crossbar",           0xb07aa1, ["u_crossbar"]),
    ("bank and token arbiters", 0x9c755f, ["g_av1_bank", "g_hevc_bank", "u_token"]),
    ("descriptor dispatch",     0x17becf, ["u_dispatch"]),
    ("result merge",            0xedc948, ["u_merge"]),
    ("state loader",            0xff9da7, ["u_loader"]),
    ("registers and resets",    0x3b3b98, ["u_apb_regs", "u_core_regs", "u_apb_reset", "u_core_reset"]),
    ("clock buffers and other", 0xbab0ac, ["-"]),
]
key_of_unit = {unit: index for index, (_, _, units) in enumerate(keys) for unit in units}

macro_fill = 0xe4e4e4
outline    = 0x303030

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

pixels_per_um = 4.6
margin_um     = 3.0
font_family   = "DejaVu Sans"
label_pixels  = 21
key_pixels    = 19
key_swatch    = 20
key_pitch     = 32
key_column    = 380
key_rows      = 4
scale_um      = 50

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drawknife")

key_layers = [layout.layer(index + 1, 0) for index in range(len(keys))]
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)

macros = []
die = None
scale = 1.0
with open(table) as stream:
    for line in stream:
        kind, name, *corners = line.split()
        if kind == "units":
            scale = 1000.0 / int(corners[0])
            continue
        box = pya.Box(*(round(int(value) * scale) for value in corners))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((name, box))
            top.shapes(macro_layer).insert(box)
        elif name in key_of_unit:
            top.shapes(key_layers[key_of_unit[name]]).insert(box)
        else:
            fail("unit %s has no key" % name)

if die is None or len(macros) != 16:
    fail("%s holds no die or not 16 macros" % table)
top.shapes(die_layer).insert(die)

# --------------------------------------------------------------------------
# Layout view of the die
# --------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, hollow=False, width=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


for layer, (_, colour, _) in zip(key_layers, keys):
    show(layer, colour, colour)
show(macro_layer, macro_fill, outline, width=2)
show(die_layer, outline, outline, hollow=True, width=2)

area = die.to_dtype(layout.dbu).enlarged(margin_um, margin_um)
view_width = round(area.width() * pixels_per_um)
view_height = round(area.height() * pixels_per_um)
layout_image = view.get_image_with_options(view_width, view_height, 1, 1, 0, area, False)


def pixel(x, y):
    return (x - area.left) * pixels_per_um, (area.top - y) * pixels_per_um


# --------------------------------------------------------------------------
# Macro labels by role
# --------------------------------------------------------------------------

# The banks and overlays take their number from the instance name. The HEVC
# banks are too small for a label and are named in a margin east of the
# die, beside their stack at its east edge.
roles = [
    (re.compile(r"g_av1_bank\[(\d+)\]\."), "AV1 bank"),
    (re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_overlay\."), "overlay"),
    (re.compile(r"g_hevc_bank\[(\d+)\]\."), "HEVC bank"),
]

# Qt draws the text; its fonts need klayout -z on the offscreen platform,
# and under -zz klayout crashes at the first QFont.
label_font = pya.QFont(font_family)
label_font.setPixelSize(label_pixels)
label_font.setBold(True)
key_font = pya.QFont(font_family)
key_font.setPixelSize(key_pixels)
label_metrics = pya.QFontMetrics(label_font)

inside_labels = []
east_labels = []
for name, box in macros:
    for pattern, role in roles:
        match = pattern.match(name)
        if match:
            break
    else:
        fail("macro %s has no role" % name)
    label = "%s %s" % (role, match.group(1))
    centre = box.center().to_dtype(layout.dbu)
    if role == "HEVC bank":
        east_labels.append((pixel(die.right * layout.dbu, centre.y), label))
    else:
        inside_labels.append((pixel(centre.x, centre.y), label))
        if label_metrics.horizontalAdvance(label) > box.width() * layout.dbu * pixels_per_um - 8:
            fail("label %s is wider than its macro" % label)

east_width = max(label_metrics.horizontalAdvance(label) for _, label in east_labels) + 20
key_height = key_rows * key_pitch + 16

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

image = pya.QImage(view_width + east_width, view_height + key_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.drawImage(0, 0, layout_image)
painter.setPen(pya.QColor(0, 0, 0))
centred = pya.Qt.AlignCenter.to_i()
flush_left = (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i()

painter.setFont(label_font)
for (x, y), label in inside_labels:
    painter.drawText(pya.QRectF(x - 100, y - 20, 200, 40), centred, label)
for (x, y), label in east_labels:
    painter.drawText(pya.QRectF(x + 10, y - 20, east_width, 40), flush_left, label)

painter.setFont(key_font)
key_top = view_height + 4
key_left = margin_um * pixels_per_um
for index, (label, colour, _) in enumerate(keys):
    column, row = divmod(index, key_rows)
    x = key_left + column * key_column
    y = key_top + row * key_pitch
    painter.fillRect(pya.QRectF(x, y + (key_pitch - key_swatch) / 2, key_swatch, key_swatch), pya.QColor(colour))
    painter.drawText(pya.QRectF(x + key_swatch + 10, y, key_column, key_pitch), flush_left, label)

# Scale bar after the last key
column, row = divmod(len(keys), key_rows)
x = key_left + column * key_column
y = key_top + row * key_pitch + key_pitch / 2
length = scale_um * pixels_per_um
painter.fillRect(pya.QRectF(x, y - 1.5, length, 3), pya.QColor(0, 0, 0))
painter.fillRect(pya.QRectF(x, y - 7, 3, 14), pya.QColor(0, 0, 0))
painter.fillRect(pya.QRectF(x + length - 3, y - 7, 3, 14), pya.QColor(0, 0, 0))
painter.drawText(pya.QRectF(x + length + 10, y - key_pitch / 2, key_column, key_pitch),
                 flush_left, "%d \u00b5m" % scale_um)
painter.end()

image.setText("Software", "generated by flow/unit_image.py")
if not image.save(out_file, "PNG"):
    fail("%s not written" % out_file)
print("unit_image.py: %d x %d px, %d macros, font %s" %
      (image.width(), image.height(), len(macros), pya.QFontInfo(label_font).family()))
