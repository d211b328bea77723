# Plain channels: openroad -python -exit signoff/checks/channels.py DB
import sys

from layout import cells, load, result

NAME = "plain_channels"
WIDEST = 12.0

block = load(sys.argv[1], NAME)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
boxes = [inst.getBBox() for inst in cells(block)]
if not macros:
    result(NAME, False, "no macro in the database")


def holds_cells(x0, y0, x1, y1):
    return any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0 for box in boxes)


# The gap on each side of a macro runs to the nearest macro facing it, or to
# the core's edge, over the span that the two share.
plain = []
widest_seen = 0.0
for name, box in macros:
    for side in ("east", "west", "north", "south"):
        if side in ("east", "west"):
            facing = [other for _, other in macros if other.yMin() < box.yMax() and other.yMax() > box.yMin() and other != box]
        else:
            facing = [other for _, other in macros if other.xMin() < box.xMax() and other.xMax() > box.xMin() and other != box]
        if side == "east":
            ends = [(other.xMin(), other) for other in facing if other.xMin() >= box.xMax()] + [(core.xMax(), None)]
            edge, other = min(ends, key=lambda end: end[0])
            region = (box.xMax(), box.yMin(), edge, box.yMax())
        elif side == "west":
            ends = [(other.xMax(), other) for other in facing if other.xMax() <= box.xMin()] + [(core.xMin(), None)]
            edge, other = max(ends, key=lambda end: end[0])
            region = (edge, box.yMin(), box.xMin(), box.yMax())
        elif side == "north":
            ends = [(other.yMin(), other) for other in facing if other.yMin() >= box.yMax()] + [(core.yMax(), None)]
            edge, other = min(ends, key=lambda end: end[0])
            region = (box.xMin(), box.yMax(), box.xMax(), edge)
        else:
            ends = [(other.yMax(), other) for other in facing if other.yMax() <= box.yMin()] + [(core.yMin(), None)]
            edge, other = max(ends, key=lambda end: end[0])
            region = (box.xMin(), edge, box.xMax(), box.yMin())
        if other is not None:
            region = (max(region[0], other.xMin()) if side in ("north", "south") else region[0],
                      max(region[1], other.yMin()) if side in ("east", "west") else region[1],
                      min(region[2], other.xMax()) if side in ("north", "south") else region[2],
                      min(region[3], other.yMax()) if side in ("east", "west") else region[3])
        width = (region[2] - region[0] if side in ("east", "west") else region[3] - region[1]) / dbu
        if width <= 0 or holds_cells(*region):
            continue
        widest_seen = max(widest_seen, width)
        if width > WIDEST + 1e-3:
            plain.append(f"{width:.2f} um {side} of {name.replace(chr(92), '')}")

result(f"{NAME}/{block.getName()}", not plain, f"{len(macros)} macros, widest channel without cells {widest_seen:.2f} um, limit {WIDEST:g} um"
       + (f"; over it: {'; '.join(plain[:4])}" if plain else ""))
