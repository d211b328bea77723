# Shared by the layout checks: database loading, cell classes and the result line
import re
import sys

import odb

# Physical-only cells, which the targets leave out of the cell counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def result(name, good, words):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {words}")
    sys.exit(0 if good else 1)


def load(path, name):
    """A block from a database, or a failed check when the file is missing."""
    try:
        open(path, "rb").close()
    except OSError:
        result(name, False, f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        result(name, False, f"{path} holds no design")
    return chip.getBlock()


def is_physical(inst):
    master = inst.getMaster()
    return bool(PHYSICAL.match(master.getName())) or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


def cells(block):
    """Standard cells, with taps, fill, decap and macros left out."""
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst)]


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu
