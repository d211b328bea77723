# SLVT share of cells: openroad -python -exit signoff/checks/slvt_share.py DB_OR_NETLIST[*COPIES] ...
import pathlib
import re
import sys

from layout import PHYSICAL, cells, load, result

NAME = "slvt_share"
LIMIT = 28.0
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)


def masters(path):
    """Standard cell names of every instance, taps, fill and decap aside."""
    if path.endswith(".v"):
        if not pathlib.Path(path).is_file():
            result(NAME, False, f"no netlist at {path}")
        return pathlib.Path(path).stem, [name for name in KIT_CELL.findall(pathlib.Path(path).read_text()) if not PHYSICAL.match(name)]
    block = load(path, NAME)
    return block.getName(), [inst.getMaster().getName() for inst in cells(block)]


total = slvt = 0
parts = []
for argument in sys.argv[1:]:
    path, _, copies = argument.partition("*")
    copies = int(copies or 1)
    name, found = masters(path)
    low = sum(1 for master in found if master.endswith("_SL"))
    total += copies * len(found)
    slvt += copies * low
    parts.append(f"{name} {low}/{len(found)}" + (f" x{copies}" if copies > 1 else ""))

if total == 0:
    result(NAME, False, "no cells given")
share = 100.0 * slvt / total
result(NAME, share <= LIMIT, f"{share:.1f}% of {total} cells are SLVT, limit {LIMIT:g}% ({', '.join(parts)})")
