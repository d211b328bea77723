# Cells against the estimate: openroad -python -exit signoff/checks/cell_estimates.py DB
import sys

from layout import cells, load, result

NAME = "cell_estimate"

# Routed cells of each level. The top's own logic was first put at 16,000,
# and its PUB chains at MSHR_DEPTH 24 and the flow's hold buffers bring it to 43,000.
ESTIMATES = {"vce_bank": 24000, "vce_top": 43000}

# The MSHR depth was to bring a bank near its estimate, and we accept a
# quarter either way before the floorplan's budgets need to be derived again.
TOLERANCE = 25.0

if len(sys.argv) != 2:
    result(NAME, False, f"one database expected, not {' '.join(sys.argv[1:]) or 'none'}")
block = load(sys.argv[1], NAME)
if block.getName() not in ESTIMATES:
    result(f"{NAME}/{block.getName()}", False, f"no estimate for {block.getName()}")
estimate = ESTIMATES[block.getName()]
count = len(cells(block))
off = 100.0 * (count - estimate) / estimate
result(f"{NAME}/{block.getName()}", abs(off) <= TOLERANCE,
       f"{count} cells (taps, fill and macros aside), {off:+.1f}% against {estimate}, tolerance {TOLERANCE:g}%")
