# ==========================================================================
# picture.py : floorplan picture of the routed top
# ==========================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/top/picture.py \
#     -rd routed=DEF -rd lefs="LEF ..." -rd png=PNG
import os
import re

import pya

# --------------------------------------------------------------------------
# Routed top
# --------------------------------------------------------------------------
# Macros, the partitions among them, are drawn from their LEF outlines. The
# reader takes a relative LEF path from the DEF's folder and leaves a cell
# it cannot find empty, so the paths are made whole and every cell is
# checked.
config = pya.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.instance_property_name = 1
config.net_property_name = 1
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(routed, options)
design = layout.top_cell()
cell_outline = layout.find_layer("OUTLINE")
missing = {instance.cell.name for instance in design.each_inst() if instance.cell.bbox().empty()}
if missing:
    raise RuntimeError("no LEF view of " + " ".join(sorted(missing)))

# The reader drops the nets' USE, so the clock nets are found in the DEF.
with open(routed) as text:
    nets = text.read().split("\nNETS ", 1)[1]
clock_nets = set(re.findall(r"^ *- (\S+)(?:(?!;).)*\+ USE CLOCK", nets, re.M | re.S))

# --------------------------------------------------------------------------
# Picture layers
# --------------------------------------------------------------------------
picture = pya.Layout()
picture.dbu = layout.dbu
top = picture.create_cell(design.name)

styles = {"outline":     ("#404040", None,      1),
          "partitions":  ("#2f5f98", "#e4edf7", 1),
          "signals":     ("#e8e8e8", None,      1),
          "logic":       ("#c8c8c8", "#c8c8c8", 0),
          "registers":   ("#909090", "#909090", 0),
          "clock trunk": ("#d01010", None,      1),
          "clock cells": ("#b00010", "#b00010", 0),
          "spares":      ("#0a7a2a", "#1fb04a", 0)}
layers = {}
for number, name in enumerate(styles, 1):
    layers[name] = picture.layer(number, 0, name)

die = design.bbox(cell_outline)
top.shapes(layers["outline"]).insert(die)

# --------------------------------------------------------------------------
# Partitions and spine cells
# --------------------------------------------------------------------------
# Fillers, decaps, antenna diodes and ties are left out. Spare cells are
# drawn enlarged, so that each island shows at the picture's scale.
skipped = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
labels = []
for instance in design.each_inst():
    name = instance.property(1)
    cell = instance.cell.name
    if name is not None and name.startswith("spare_"):
        box = instance.bbox(cell_outline).enlarged(10 / layout.dbu, 10 / layout.dbu)
        top.shapes(layers["spares"]).insert(box)
        continue
    if name is None or skipped.match(cell):
        continue
    box = instance.bbox(cell_outline)
    if cell == "blw_pair":
        top.shapes(layers["partitions"]).insert(box)
        size = "%.2f x %.2f um" % (box.width() * layout.dbu, box.height() * layout.dbu)
        labels.append((name, size, box.center()))
    elif name.startswith("clk") or "slgcp" in cell:
        top.shapes(layers["clock cells"]).insert(box)
    elif "dfr" in cell:
        top.shapes(layers["registers"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Signal wires are kept faint, so that they show the channels without
# covering the cells. Clock leaf nets are left out.
for index in layout.layer_indexes():
    for shape in design.shapes(index).each():
        net = shape.property(1)
        if net is None:
            continue
        if net not in clock_nets:
            top.shapes(layers["signals"]).insert(shape.polygon)
        elif not net.startswith("clknet_leaf"):
            top.shapes(layers["clock trunk"]).insert(shape.polygon)

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, (frame, fill, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % picture.get_info(layers[name]).layer
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# A strip south of the die holds the legend.
area = die.to_dtype(picture.dbu).enlarged(20, 20)
area.bottom -= 130
width = 1000
height = round(width * area.height() / area.width())
image = view.get_image_with_options(width, height, 0, 2, 0, area, False)
scale = width / area.width()

def pixel(point):
    return pya.QPointF((point.x * picture.dbu - area.left) * scale,
                       (area.top - point.y * picture.dbu) * scale)

# --------------------------------------------------------------------------
# Labels and legend
# --------------------------------------------------------------------------
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.setPen(pya.QColor("#202020"))
centered = int(pya.Qt.AlignCenter)
left_aligned = int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
for name, size, center in labels:
    position = pixel(center)
    painter.setFont(pya.QFont("DejaVu Sans", 20))
    painter.drawText(pya.QRectF(position.x - 150, position.y - 20, 300, 40), centered, name)
    painter.setFont(pya.QFont("DejaVu Sans", 12))
    painter.drawText(pya.QRectF(position.x - 150, position.y + 20, 300, 30), centered, size)

legend = [("registers", "registers"), ("logic", "other logic"),
          ("clock cells", "clock tree"), ("spares", "spare islands"),
          ("partitions", "blw_pair partition")]
painter.setFont(pya.QFont("DejaVu Sans", 12))
corner = pixel(pya.Point(die.left, die.bottom))
left = corner.x
y = corner.y + 16
for kind, string in legend:
    frame, fill = styles[kind][:2]
    painter.fillRect(pya.QRectF(left, y, 20, 20), pya.QColor(fill))
    painter.setPen(pya.QColor(frame))
    painter.drawRect(pya.QRectF(left, y, 20, 20))
    painter.setPen(pya.QColor("#202020"))
    text = pya.QRectF(left + 30, y - 5, 250, 30)
    painter.drawText(text, left_aligned, string)
    left += 30 + painter.fontMetrics().horizontalAdvance(string) + 22

die_size = "die %.2f x %.2f um" % (die.width() * layout.dbu, die.height() * layout.dbu)
text = pya.QRectF(corner.x, y - 5, width - 2 * corner.x, 30)
painter.drawText(text, int(pya.Qt.AlignRight | pya.Qt.AlignVCenter), die_size)
painter.end()

image.save(png, "PNG")
print("picture %s, %d x %d pixels, %d clock nets" % (png, width, height, len(clock_nets)))
