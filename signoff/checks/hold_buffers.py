# Hold buffer area: openroad -python -exit signoff/checks/hold_buffers.py DB[*COPIES] ...
import re
import sys

from layout import area_um2, cells, load, result

NAME = "hold_buffers"
LIMIT = 10.0

# Cells inserted for hold, at any stage: repair_timing -hold names its buffers
# hold<N> (the tree, global route and ECO stages), and the closure ECO names
# its delay cells fix_hold_<N>. The cells that balance a clock (the tree's
# delay cells and the ECO's shift delay buffers) are clock cells and are not
# counted.
HOLD = re.compile(r"^(fix_)?hold_?\d")

hold = total = 0.0
parts = []
for argument in sys.argv[1:]:
    path, _, copies = argument.partition("*")
    block = load(path, NAME)
    copies = int(copies or 1)
    dbu = block.getDbUnitsPerMicron()
    found = cells(block)
    buffers = [inst for inst in found if HOLD.match(inst.getName())]
    area = sum(area_um2(inst, dbu) for inst in buffers)
    cell_area = sum(area_um2(inst, dbu) for inst in found)
    hold += copies * area
    total += copies * cell_area
    parts.append(f"{block.getName()} {len(buffers)} buffers, {area:.1f} of {cell_area:.0f} um2" + (f" x{copies}" if copies > 1 else ""))

if total == 0:
    result(NAME, False, "no cells given")
share = 100.0 * hold / total
result(NAME, share < LIMIT, f"hold buffers are {share:.2f}% of the cell area, limit {LIMIT:g}% ({'; '.join(parts)})")
