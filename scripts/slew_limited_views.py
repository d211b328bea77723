#!/usr/bin/env python3
# Copies of a block's timing views with a slew limit on each data input
import argparse
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
INPUT = re.compile(r"^(\s*)direction : input;\s*$")
LIMIT = re.compile(r"^\s*max_transition : [0-9.]+;\s*$")
SKIP = {"clk", "VDD", "VSS"}

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="slew limit in the library's time unit")
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+")
options = parser.parse_args()

out = pathlib.Path(options.out)
out.mkdir(parents=True, exist_ok=True)
for name in options.views:
    lines = pathlib.Path(name).read_text().splitlines()
    if not any('time_unit                      : "1ps"' in line for line in lines):
        sys.exit(f"{name}: time unit is not 1ps")
    written = []
    pin = None
    limited = 0
    replacing = False
    for line in lines:
        # The views already hold each data input to the cells' own limit,
        # on the line after its direction: that limit gives way to this one.
        if replacing and LIMIT.match(line):
            replacing = False
            continue
        replacing = False
        written.append(line)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = INPUT.match(line)
        if match and pin is not None and pin not in SKIP:
            written.append(f"{match.group(1)}max_transition : {options.limit:g};")
            limited += 1
            replacing = True
        pin = None
    if limited == 0:
        sys.exit(f"{name}: no data input found")
    (out / pathlib.Path(name).name).write_text("\n".join(written) + "\n")
    print(f"{pathlib.Path(name).name}: {limited} inputs limited to {options.limit:g}")
