# Cells against the estimate: openroad -python -exit signoff/checks/cell_estimates.py DB ESTIMATE
import sys

from layout import cells, load, result

NAME = "cell_estimate"

# The MSHR depth was to bring a bank near its estimate, and we accept a
# quarter either way before the floorplan's budgets need to be derived again.
TOLERANCE = 25.0

block = load(sys.argv[1], NAME)
estimate = int(sys.argv[2])
count = len(cells(block))
off = 100.0 * (count - estimate) / estimate
result(f"{NAME}/{block.getName()}", abs(off) <= TOLERANCE,
       f"{count} cells (taps, fill and macros aside), {off:+.1f}% against {estimate}, tolerance {TOLERANCE:g}%")
