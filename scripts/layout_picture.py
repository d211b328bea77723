# Layout picture of an OpenROAD database: openroad -python -exit scripts/layout_picture.py DB PNG [HEIGHT]
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_writer import write_png  # noqa: E402

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "cell": (90, 130, 200),
    "tap": (170, 170, 170),
    "macro": (230, 160, 30),
    "edge": (140, 90, 20),
    "M5": (120, 170, 120),
    "M6": (200, 110, 110),
    "pin": (0, 0, 0),
}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
height = int(sys.argv[3]) if len(sys.argv) > 3 else 600
scale = height / die.dy()
width = max(1, int(die.dx() * scale))

# One byte a pixel, an index into the palette
PALETTE = list(COLOURS)
pixels = bytearray(width * height)


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale) + grow))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale) + grow))
    row = bytes([PALETTE.index(colour)]) * (x1 - x0)
    for y in range(y0, y1):
        start = y * width + x0
        pixels[start:start + len(row)] = row


fill(block.getCoreArea(), "core")

# Cells, then macros over them
for inst in block.getInsts():
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        continue
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    fill(inst.getBBox(), "tap" if master.getType() in ("CORE_WELLTAP", "ENDCAP") else "cell")
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.isPlaced():
        box = inst.getBBox()
        fill(box, "macro")
        for edge in ((box.xMin(), box.yMin(), box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                     (box.xMin(), box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), box.xMax(), box.yMax())):
            fill(odb.Rect(*edge), "edge")

# Upper straps
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() in ("M5", "M6"):
                fill(shape, shape.getTechLayer().getName())

# Signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            fill(shape, "pin", grow=1)

write_png(sys.argv[2], pixels, width, height, [COLOURS[name] for name in PALETTE])
