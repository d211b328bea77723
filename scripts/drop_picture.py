# Static drop map from sign-off's node voltages: python3 scripts/drop_picture.py NET.voltage.csv PNG --supply 0.7 [--ground]
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_writer import write_png  # noqa: E402

# Ten steps from no drop (dark blue) to the worst drop (red), white where no node lies
STEPS = [(20, 30, 120), (30, 70, 180), (40, 120, 220), (60, 170, 220), (90, 200, 170),
         (150, 210, 100), (210, 210, 60), (240, 170, 40), (240, 110, 30), (210, 30, 30)]
BLANK = (255, 255, 255)

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("picture")
parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
parser.add_argument("--ground", action="store_true", help="the net is ground, so its drop is its rise above 0 V")
parser.add_argument("--bins", type=int, default=70, help="bins along the height")
parser.add_argument("--zoom", type=int, default=4, help="pixels a bin")
arguments = parser.parse_args()

nodes = []
with open(arguments.voltages, newline="") as table:
    for row in csv.DictReader(table):
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"drop_picture: unreadable row in {arguments.voltages}: {row}")
        nodes.append((x, y, volts if arguments.ground else arguments.supply - volts))
if not nodes:
    sys.exit(f"drop_picture: no nodes in {arguments.voltages}")

left = min(x for x, _, _ in nodes)
right = max(x for x, _, _ in nodes)
bottom = min(y for _, y, _ in nodes)
top = max(y for _, y, _ in nodes)
rows = arguments.bins
scale = (rows - 1) / max(top - bottom, 1e-9)
columns = int((right - left) * scale) + 1
worst = max(drop for _, _, drop in nodes)

# Each bin shows the worst drop of the nodes in it. An SRAM or a bank has
# one node for its whole area, so a node in the top tenth of the range
# marks the bins around it too.
grid = [None] * (columns * rows)
for x, y, drop in nodes:
    row, column = int((top - y) * scale), int((x - left) * scale)
    reach = 1 if worst > 0 and drop > 0.9 * worst else 0
    for r in range(max(0, row - reach), min(rows, row + reach + 1)):
        for c in range(max(0, column - reach), min(columns, column + reach + 1)):
            index = r * columns + c
            if grid[index] is None or drop > grid[index]:
                grid[index] = drop
levels = len(STEPS)
zoom = arguments.zoom
width, height = columns * zoom, rows * zoom
pixels = bytearray(width * height)
for index, drop in enumerate(grid):
    value = levels if drop is None else min(levels - 1, int(levels * drop / worst)) if worst > 0 else 0
    row, column = divmod(index, columns)
    for y in range(row * zoom, (row + 1) * zoom):
        pixels[y * width + column * zoom:y * width + (column + 1) * zoom] = bytes([value]) * zoom
write_png(arguments.picture, pixels, width, height, STEPS + [BLANK])
print(f"drop_picture: {len(nodes)} nodes, worst {1000 * worst:.2f} mV ({100 * worst / arguments.supply:.2f}%), "
      f"{width} x {height} pixels")
