# ==========================================================================
# clock_picture.py : dsp_clk tree of the routed top
# ==========================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/top/clock_picture.py \
#     -rd routed=DEF -rd lef=PARTITION_LEF -rd png=PNG
import re

import pya

# --------------------------------------------------------------------------
# Cells and nets of the routed DEF
# --------------------------------------------------------------------------
with open(routed) as text:
    content = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", content, re.M).groups()]

components = content.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
location = {}
master = {}
turn = {}
for name, cell, x, y, orient in re.findall(r"^ *- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                           components, re.M):
    name = name.replace("\\", "")
    location[name] = (int(x) / units, int(y) / units)
    master[name] = cell
    turn[name] = orient

with open(lef) as text:
    pair_width, pair_height = [float(value) for value in
                               re.search(r"MACRO blw_pair.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S).groups()]

outputs = {"X", "Y", "GCLK"}
passing = {"A", "A0", "A1", "CLK"}
driven_net = {}
loads_of = {}
port_net = None
nets = content.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
for record in nets.split(";"):
    head = re.match(r"\s*- (\S+)", record)
    if not head:
        continue
    pins = [(inst.replace("\\", ""), pin) for inst, pin in
            re.findall(r"\( (\S+) (\S+) \)", record.split("+", 1)[0])]
    if ("PIN", "dsp_clk") in pins:
        port_net = head.group(1)
    driver = [pin for pin in pins if pin[1] in outputs]
    loads_of[head.group(1)] = [pin for pin in pins if pin[1] not in outputs and pin[0] != "PIN"]
    if driver:
        driven_net[driver[0][0]] = head.group(1)
if port_net is None:
    raise RuntimeError("no dsp_clk net in " + routed)

# --------------------------------------------------------------------------
# The tree from the pin
# --------------------------------------------------------------------------
# Each edge joins a driver to one load and is drawn by the kind of its
# load: trunk and taps, branch delays, branch trees, gates and partitions.
def kind(name):
    cell = master.get(name, "")
    if cell == "blw_pair" or "slgcp" in cell:
        return "gates and partitions"
    if name.startswith("clock_delay"):
        return "branch delays"
    if name.startswith(("clock_branch", "clock_split", "clkbuf")):
        return "branch trees"
    if "dfr" in cell:
        return "registers"
    return "trunk and taps"

pin_x = re.search(r"- dsp_clk \+ NET .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", content, re.S)
edges = []
sinks = []
queue = [((int(pin_x.group(1)) / units, int(pin_x.group(2)) / units), port_net)]
while queue:
    start, net = queue.pop()
    for inst, pin in loads_of.get(net, []):
        if inst not in location or pin not in passing:
            continue
        if master[inst] == "blw_pair":
            box = location[inst]
            pin_edge = box[1] if turn[inst] == "FS" else box[1] + pair_height
            edges.append((start, (start[0], pin_edge), "gates and partitions"))
            continue
        edges.append((start, location[inst], kind(inst)))
        if kind(inst) == "registers":
            sinks.append(location[inst])
        elif inst in driven_net:
            queue.append((location[inst], driven_net[inst]))

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------
# The spine is drawn three times taller than its width scale, over the
# north edge of the partitions. In the two-by-two arrangement, whose north
# row is mirrored (FS in DEF), the spine between the rows is drawn at the
# width's scale.
styles = {"trunk and taps":       ("#d01010", 3),
          "gates and partitions": ("#7a1f9a", 3),
          "branch delays":        ("#e08a00", 2),
          "branch trees":         ("#2f5f98", 1),
          "registers":            ("#a0a0a0", 1)}
width = 1400
scale_x = width / die[2]
scale_y = 3 * scale_x
low = min(y for name, (x, y) in location.items() if master[name] == "blw_pair") + pair_height - 60.0
top = die[3]
mirrored = [name for name in master if master[name] == "blw_pair" and turn[name] == "FS"]
if mirrored:
    scale_y = scale_x
    top = min(location[name][1] for name in mirrored) + 60.0
height = int((top - low) * scale_y) + 120

image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)

def pixel(point):
    return pya.QPointF(point[0] * scale_x, (top - point[1]) * scale_y)

def pen(colour, line_width):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(line_width)
    return result

painter.setPen(pen("#404040", 1))
painter.drawRect(pya.QRectF(pixel((0, top)), pixel((die[2], low))))
painter.setBrush(pya.QBrush(pya.QColor("#e4edf7")))
painter.setPen(pen("#2f5f98", 1))
for name, cell in master.items():
    if cell == "blw_pair":
        x, y = location[name]
        if turn[name] == "FS":
            painter.drawRect(pya.QRectF(pixel((x, top)), pixel((x + pair_width, y))))
            painter.drawText(pya.QRectF(pixel((x, top)), pixel((x + pair_width, y + 10))),
                             int(pya.Qt.AlignCenter), name)
            continue
        painter.drawRect(pya.QRectF(pixel((x, y + pair_height)), pixel((x + pair_width, low))))
        painter.drawText(pya.QRectF(pixel((x, y + pair_height - 10)), pixel((x + pair_width, low))),
                         int(pya.Qt.AlignCenter), name)
painter.setBrush(pya.QBrush())

for kind_name in ["registers", "branch trees", "branch delays", "gates and partitions", "trunk and taps"]:
    colour, line_width = styles[kind_name]
    painter.setPen(pen(colour, line_width))
    for start, end, edge_kind in edges:
        if edge_kind == kind_name:
            painter.drawLine(pixel(start), pixel(end))

# --------------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------------
y = height - 60
x = 20
for kind_name, (colour, line_width) in styles.items():
    painter.setPen(pen(colour, 3))
    painter.drawLine(pya.QPointF(x, y), pya.QPointF(x + 30, y))
    painter.setPen(pya.QColor("#202020"))
    painter.drawText(pya.QRectF(x + 36, y - 10, 220, 20), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter),
                     kind_name)
    x += 260
scale_note = "the spine is drawn at the width's scale" if mirrored else \
    "the spine is drawn three times taller than its width scale"
painter.drawText(pya.QRectF(20, y + 18, width - 40, 24), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter),
                 "dsp_clk from its pin: each line joins a driver to one load; %s; %d registers"
                 % (scale_note, len(sinks)))
painter.end()
image.save(png)
