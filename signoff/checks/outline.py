# Top outline aspect: openroad -python -exit signoff/checks/outline.py DB
import sys

from layout import load, result

NAME = "outline_aspect"
TARGET = 1.5

# The core height is rounded down to whole rows of 0.27 um.
TOLERANCE = 0.005

block = load(sys.argv[1], NAME)
die = block.getDieArea()
aspect = die.dy() / die.dx()
dbu = block.getDbUnitsPerMicron()
result(NAME, abs(aspect - TARGET) <= TOLERANCE,
       f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, height over width {aspect:.4f}, target {TARGET:g} +/- {TOLERANCE:g}")
