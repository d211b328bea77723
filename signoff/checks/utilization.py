# Bank utilization: openroad -python -exit signoff/checks/utilization.py DB
import sys

from layout import area_um2, load, result

NAME = "bank_utilization"
TARGET = 54.0

# The core is sized ahead of the tree and repair from an estimate of their
# growth, so the final figure may miss the target by 3 points either way.
TOLERANCE = 3.0

block = load(sys.argv[1], NAME)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu

used = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
        continue
    used += area_um2(inst, dbu)

share = 100.0 * used / core_area
result(NAME, abs(share - TARGET) <= TOLERANCE,
       f"cells, taps and macros cover {share:.1f}% of the {core_area:.0f} um2 core, target {TARGET:g} +/- {TOLERANCE:g}")
