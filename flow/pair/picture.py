# ==========================================================================
# picture.py : floorplan picture of the routed pair
# ==========================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/pair/picture.py \
#     -rd routed=DEF -rd lefs="LEF ..." -rd png=PNG
import os
import re

import pya

# --------------------------------------------------------------------------
# Routed partition
# --------------------------------------------------------------------------
# Macros are drawn from their LEF, so that every cell has an outline. The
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

styles = {"outline":      ("#404040", None,      1),
          "logic":        ("#d0d0d0", "#d0d0d0", 0),
          "registers":    ("#a0a0a0", "#a0a0a0", 0),
          "memories":     ("#2f5f98", "#bcd3ea", 1),
          "clock leaves": ("#f09090", None,      1),
          "clock trunk":  ("#d01010", None,      1),
          "clock cells":  ("#b00010", "#b00010", 0),
          "spares":       ("#0a7a2a", "#1fb04a", 0),
          "aligner":      ("#c07000", "#f0b040", 0),
          "aligner gates": ("#6a1b9a", "#9c4dcc", 0)}
layers = {}
for number, name in enumerate(styles, 1):
    layers[name] = picture.layer(number, 0, name)

die = design.bbox(cell_outline)
top.shapes(layers["outline"]).insert(die)

# --------------------------------------------------------------------------
# Cells by kind
# --------------------------------------------------------------------------
# Fillers, decaps, antenna diodes and ties are left out. Spare cells and
# the aligner's entry gates are drawn enlarged, so that each shows at the
# picture's scale.
skipped = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
copies = {"u_canceller.u_table_c.u_macro": "copy C",
          "u_canceller.u_table_u.u_macro": "copy U"}
labels = []
for instance in design.each_inst():
    name = instance.property(1)
    cell = instance.cell.name
    if name is not None and name.startswith("spare_"):
        box = instance.bbox(cell_outline).enlarged(4 / layout.dbu, 4 / layout.dbu)
        top.shapes(layers["spares"]).insert(box)
        continue
    if name is None or skipped.match(cell):
        continue
    box = instance.bbox(cell_outline)
    if name.startswith("u_aligner.") and "slgcp" in cell:
        box = box.enlarged(4 / layout.dbu, 4 / layout.dbu)
        top.shapes(layers["aligner gates"]).insert(box)
    elif name.startswith("u_aligner.") and "dfr" in cell:
        top.shapes(layers["aligner"]).insert(box)
    elif cell.startswith("RM_IHPSG13"):
        top.shapes(layers["memories"]).insert(box)
        labels.append((copies.get(name, name), box.center()))
    elif name.startswith("clk") or "slgcp" in cell:
        top.shapes(layers["clock cells"]).insert(box)
    elif "dfr" in cell:
        top.shapes(layers["registers"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)

# --------------------------------------------------------------------------
# Clock routing
# --------------------------------------------------------------------------
# Leaf nets run a few microns to their registers, so the buffered trunk is
# drawn darker to keep the tree readable.
for index in layout.layer_indexes():
    for shape in design.shapes(index).each():
        net = shape.property(1)
        if net in clock_nets:
            kind = "clock leaves" if net.startswith("clknet_leaf") else "clock trunk"
            top.shapes(layers[kind]).insert(shape.polygon)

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

# A column east of the die holds the legend.
area = die.to_dtype(picture.dbu).enlarged(20, 20)
area.right += 380
height = 900
width = round(height * area.width() / area.height())
image = view.get_image_with_options(width, height, 0, 2, 0, area, False)
scale = height / area.height()

def pixel(point):
    return pya.QPointF((point.x * picture.dbu - area.left) * scale,
                       (area.top - point.y * picture.dbu) * scale)

# --------------------------------------------------------------------------
# Labels and legend
# --------------------------------------------------------------------------
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.setPen(pya.QColor("#202020"))
painter.setFont(pya.QFont("DejaVu Sans", 20))
centered = int(pya.Qt.AlignCenter)
left_aligned = int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
for string, center in labels:
    painter.save()
    painter.translate(pixel(center))
    painter.rotate(-90)
    painter.drawText(pya.QRectF(-150, -20, 300, 40), centered, string)
    painter.restore()

legend = [("aligner", "aligner registers"), ("aligner gates", "aligner entry gates"),
          ("registers", "other registers"), ("logic", "other logic"),
          ("clock cells", "clock tree"), ("spares", "spare islands"),
          ("memories", "SRAM")]
painter.setFont(pya.QFont("DejaVu Sans", 14))
left = pixel(pya.Point(die.right, die.top)).x + 30
top_edge = pixel(pya.Point(die.right, die.top)).y
for row, (kind, string) in enumerate(legend):
    frame, fill = styles[kind][:2]
    y = top_edge + 10 + 34 * row
    painter.fillRect(pya.QRectF(left, y, 22, 22), pya.QColor(fill))
    painter.setPen(pya.QColor(frame))
    painter.drawRect(pya.QRectF(left, y, 22, 22))
    painter.setPen(pya.QColor("#202020"))
    text = pya.QRectF(left + 34, y - 4, 200, 30)
    painter.drawText(text, left_aligned, string)

painter.setFont(pya.QFont("DejaVu Sans", 12))
die_size = "%.2f x %.2f um" % (die.width() * layout.dbu, die.height() * layout.dbu)
text = pya.QRectF(left, top_edge + 10 + 34 * len(legend) + 10, 200, 30)
painter.drawText(text, left_aligned, die_size)
painter.end()

image.save(png, "PNG")
print("picture %s, %d x %d pixels, %d clock nets" % (png, width, height, len(clock_nets)))
