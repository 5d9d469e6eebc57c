import math
import os
import re
from array import array

import pya

WIDTH = 960
HEIGHT = 620
MARGIN = 10
LEGEND_ROWS = 2
ROW_HEIGHT = 20

# CLASSES
# Units are listed in data-flow order, and their colours follow it.
UNITS = [
    ("rx_ingress", "rx_ingress", "#1f77b4"),
    ("rx_fifo", "rx_fifo", "#17becf"),
    ("beat_pipe", "beat_pipe", "#2ca02c"),
    ("hdr_parser", "hdr_parser", "#a5a81c"),
    ("policy", "policy", "#ff7f0e"),
    ("realigner", "realigner", "#d62728"),
    ("wr_combiner", "wr_combiner", "#9467bd"),
    ("line_buffer", "line_buffer", "#8c564b"),
    ("cpl_tracker", "cpl_tracker", "#e377c2"),
    ("cfg_regs", "cfg_regs", "#3b3b98"),
    ("top", "top level", "#505050"),
    ("repair", "repair buffers", "#c4c4c4"),
]
MARKS = [
    ("clock_tree", "clock tree", "#000000"),
    ("controllers", "controllers", "#ffd700"),
]
MACRO_FILL = "#f4f1e8"
MACRO_EDGE = "#303030"


def color(text):
    return pya.QColor(text)


def pen(text, width):
    line = pya.QPen(color(text))
    line.setWidthF(width)
    return line


# BOXES
die = core = None
macros = []
cells = {}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "core":
            core = [float(value) for value in fields[1:]]
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:]]))
        else:
            cells.setdefault(fields[1], []).append([float(value) for value in fields[2:]])
known = {name for name, _, _ in UNITS + MARKS}
unknown = set(cells) - known
if die is None or not macros or unknown:
    raise RuntimeError("picture: bad box list (classes not drawn: %s)" % sorted(unknown))

# SCALE
scale = min((WIDTH - 2 * MARGIN) / (die[2] - die[0]),
            (HEIGHT - 3 * MARGIN - LEGEND_ROWS * ROW_HEIGHT) / (die[3] - die[1]))
columns = int(math.ceil((die[2] - die[0]) * scale))
rows = int(math.ceil((die[3] - die[1]) * scale))
left = (WIDTH - columns) // 2
top = MARGIN


def px(x):
    return left + (x - die[0]) * scale


def py(y):
    return top + (die[3] - y) * scale


# CELL COVERAGE
# Cells are far below a pixel in height, so each pixel takes the colour of
# the unit that covers most of it, faded by how much of it is covered.
coverage = {name: array("f", bytes(4 * columns * rows)) for name, _, _ in UNITS}
for name, _, _ in UNITS:
    grid = coverage[name]
    for x0, y0, x1, y1 in cells.get(name, []):
        gx0 = (x0 - die[0]) * scale
        gx1 = (x1 - die[0]) * scale
        gy0 = (die[3] - y1) * scale
        gy1 = (die[3] - y0) * scale
        for row in range(int(gy0), min(rows, int(math.ceil(gy1)))):
            height = min(gy1, row + 1) - max(gy0, row)
            for column in range(int(gx0), min(columns, int(math.ceil(gx1)))):
                grid[row * columns + column] += height * (min(gx1, column + 1) - max(gx0, column))

image = pya.QImage(WIDTH, HEIGHT, pya.QImage.Format_RGB32)
image.fill(0xffffff)
rgb = {name: color(text) for name, _, text in UNITS}
grids = [(coverage[name], rgb[name]) for name, _, _ in UNITS]
for row in range(rows):
    for column in range(columns):
        index = row * columns + column
        total = 0.0
        best = None
        most = 0.0
        for grid, shade in grids:
            value = grid[index]
            if value > 0.0:
                total += value
                if value > most:
                    most = value
                    best = shade
        if best is None:
            continue
        strength = min(1.0, 0.25 + total)
        red = int(255 - strength * (255 - best.red))
        green = int(255 - strength * (255 - best.green))
        blue = int(255 - strength * (255 - best.blue))
        image.setPixel(left + column, top + row, (255 << 24) | (red << 16) | (green << 8) | blue)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# OUTLINES
dashes = pen("#909090", 1.0)
dashes.setStyle(pya.Qt.DashLine)
painter.setPen(dashes)
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(px(core[0]), py(core[3]), (core[2] - core[0]) * scale, (core[3] - core[1]) * scale))
painter.setPen(pen("#000000", 1.5))
painter.drawRect(pya.QRectF(px(die[0]), py(die[3]), columns, rows))

# CLOCK TREE AND CONTROLLERS
# Both are too small to see at this scale, so each cell gets a fixed mark.
painter.setPen(pen("#000000", 0.5))
for name, _, text in MARKS:
    size = 3.0 if name == "controllers" else 1.5
    painter.setBrush(pya.QBrush(color(text)))
    for x0, y0, x1, y1 in cells.get(name, []):
        painter.drawRect(pya.QRectF(px((x0 + x1) / 2) - size / 2, py((y0 + y1) / 2) - size / 2, size, size))

# MACROS
font = pya.QFont("DejaVu Sans")
font.setPixelSize(11)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
for master, name, (x0, y0, x1, y1) in macros:
    box = pya.QRectF(px(x0), py(y1), (x1 - x0) * scale, (y1 - y0) * scale)
    painter.setPen(pen(MACRO_EDGE, 1.2))
    painter.setBrush(pya.QBrush(color(MACRO_FILL)))
    painter.drawRect(box)

    # Instance names keep the escaped brackets of the flattened hierarchy.
    numbers = re.findall(r"\[(\d+)\\?\]", name)
    if master.startswith("fakeregfile"):
        text = "FIFO " + numbers[0]
    elif master.startswith("fakeram7"):
        text = "line buffer\nbank %s\nhalf %s" % tuple(numbers)
    else:
        text = "policy table\n" + ("high" if "high" in name else "low")
    painter.save()
    painter.translate(box.center())
    if max(metrics.horizontalAdvance(part) for part in text.split("\n")) + 4 > box.width:
        painter.rotate(-90)
    painter.setPen(color("#000000"))
    painter.drawText(pya.QRectF(-60, -20, 120, 40), text, pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()

# LEGEND
entries = [(label, text, False) for name, label, text in UNITS if name in cells] + \
    [(label, text, True) for name, label, text in MARKS if name in cells] + [("macro", MACRO_FILL, False)]
per_row = int(math.ceil(len(entries) / LEGEND_ROWS))
step = (WIDTH - 2 * MARGIN) / per_row
legend_top = top + rows + MARGIN
painter.setPen(pen("#000000", 0.8))
for number, (label, text, mark) in enumerate(entries):
    x = MARGIN + (number % per_row) * step
    y = legend_top + (number // per_row) * ROW_HEIGHT
    painter.setBrush(pya.QBrush(color(text)))
    if mark:
        painter.drawRect(pya.QRectF(x + 3, y + 5, 6, 6))
    else:
        painter.drawRect(pya.QRectF(x, y + 2, 12, 12))
    painter.drawText(pya.QPointF(x + 17, y + 12), label)

# SCALE BAR
x = MARGIN + (len(entries) % per_row) * step
y = legend_top + (LEGEND_ROWS - 1) * ROW_HEIGHT
painter.setPen(pen("#000000", 1.5))
painter.drawLine(pya.QLineF(x, y + 8, x + 20 * scale, y + 8))
painter.drawText(pya.QPointF(x + 20 * scale + 6, y + 12), "20 um")
painter.end()

if not image.save(os.environ["PNG"], "PNG"):
    raise RuntimeError("picture: cannot write " + os.environ["PNG"])
