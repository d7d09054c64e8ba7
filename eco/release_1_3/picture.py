# ==========================================================================
# picture.py : ECO'd top with the used spares and changed nets
# ==========================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r eco/picture.py \
#     -rd routed=DEF -rd lefs="LEF ..." -rd changed=LIST -rd used=LIST \
#     -rd png=PNG -rd zoom=PNG
import os
import re

import pya

# --------------------------------------------------------------------------
# Routed top
# --------------------------------------------------------------------------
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

changed_nets = {line.split()[0] for line in open(changed) if line.strip()}
used_spares = {line.split()[0] for line in open(used) if line.strip()}

# --------------------------------------------------------------------------
# Picture layers
# --------------------------------------------------------------------------
picture = pya.Layout()
picture.dbu = layout.dbu
top = picture.create_cell(design.name)

styles = {"outline":      ("#404040", None,      1),
          "partitions":   ("#2f5f98", "#e4edf7", 1),
          "signals":      ("#e8e8e8", None,      1),
          "logic":        ("#c8c8c8", "#c8c8c8", 0),
          "registers":    ("#909090", "#909090", 0),
          "spares":       ("#0a7a2a", "#1fb04a", 0),
          "changed nets": ("#c000c0", "#e000e0", 2),
          "used spares":  ("#d05000", "#ff7a00", 1)}
layers = {}
for number, name in enumerate(styles, 1):
    layers[name] = picture.layer(number, 0, name)

die = design.bbox(cell_outline)
top.shapes(layers["outline"]).insert(die)

# Spare islands and used spares are drawn enlarged in the die picture
enlarge = 10 / layout.dbu
skipped = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
found = set()
marks = []
window = pya.Box()
for instance in design.each_inst():
    name = instance.property(1)
    cell = instance.cell.name
    box = instance.bbox(cell_outline)
    if name in used_spares:
        found.add(name)
        top.shapes(layers["used spares"]).insert(box)
        marks.append(box.enlarged(enlarge, enlarge))
        window += box
        continue
    if name is not None and name.startswith("spare_"):
        top.shapes(layers["spares"]).insert(box)
        continue
    if name is None or skipped.match(cell):
        continue
    if cell == "blw_pair":
        top.shapes(layers["partitions"]).insert(box)
    elif "dfr" in cell:
        top.shapes(layers["registers"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)
if found != used_spares:
    raise RuntimeError("used spares not in the DEF: " + " ".join(sorted(used_spares - found)))

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
routed_nets = set()
for index in layout.layer_indexes():
    for shape in design.shapes(index).each():
        net = shape.property(1)
        if net is None:
            continue
        if net in changed_nets:
            routed_nets.add(net)
            top.shapes(layers["changed nets"]).insert(shape.polygon)
            window += shape.bbox()
        else:
            top.shapes(layers["signals"]).insert(shape.polygon)
if routed_nets != changed_nets:
    raise RuntimeError("changed nets without wiring: " + " ".join(sorted(changed_nets - routed_nets)))


# The view owns the picture's layout from here on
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
dbu = picture.dbu
die_area = die.to_dtype(dbu)
window_area = window.to_dtype(dbu)


def draw(area, width, png, enlarged):
    """One picture of the area, in um, with the used spares enlarged or not."""
    marked = []
    if enlarged:
        for box in marks:
            marked.append(top.shapes(layers["used spares"]).insert(box))
    height = round(width * area.height() / area.width())
    image = view.get_image_with_options(width, height, 0, 2, 0, area, False)

    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.TextAntialiasing)
    painter.setFont(pya.QFont("DejaVu Sans", 12))
    legend = [("used spares", "used spares"), ("changed nets", "nets routed again"),
              ("spares", "spare cells"), ("registers", "registers"), ("logic", "logic")]
    painter.fillRect(pya.QRectF(0, height - 36, width, 36), pya.QColor("#ffffff"))
    left = 10
    y = height - 28
    for kind, string in legend:
        frame, fill = styles[kind][:2]
        painter.fillRect(pya.QRectF(left, y, 20, 20), pya.QColor(fill))
        painter.setPen(pya.QColor(frame))
        painter.drawRect(pya.QRectF(left, y, 20, 20))
        painter.setPen(pya.QColor("#202020"))
        painter.drawText(pya.QRectF(left + 30, y - 5, 250, 30), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), string)
        left += 30 + painter.fontMetrics().horizontalAdvance(string) + 22
    size = "%.0f x %.0f um" % (area.width(), area.height())
    painter.drawText(pya.QRectF(10, y - 5, width - 20, 30), int(pya.Qt.AlignRight | pya.Qt.AlignVCenter), size)
    painter.end()
    image.save(png, "PNG")
    for shape in marked:
        top.shapes(layers["used spares"]).erase(shape)
    print("picture %s, %d x %d pixels" % (png, width, height))


# The die with a strip for the legend, and the ECO's window with a margin
area = die_area.enlarged(20, 20)
area.bottom -= 60
draw(area, 1000, png, True)

area = window_area.enlarged(25, 25)
area.bottom -= 40
draw(area, 1400, zoom, False)
