# Hold buffer area: openroad -python -exit signoff/checks/hold_buffers.py DB[*COPIES] ...
import re
import sys

from layout import area_um2, cells, load, result

NAME = "hold_buffers"
LIMIT = 10.0

# repair_timing -hold names each buffer it inserts hold<N>, and the flow's own
# hold fixes by insert_buffer take the prefix hold_ too. Only these are counted.
HOLD = re.compile(r"^hold_?\d")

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
