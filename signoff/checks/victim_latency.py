# Miss latency with a valid victim, in the top testbench: python3 signoff/checks/victim_latency.py
import json
import pathlib
import re
import subprocess
import sys
import time

from cell_models import cell_models

NAME = "victim_latency"
ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "checks" / "victim_latency"
LIMIT = 10
CASES = 16
CASE = re.compile(r"victim latency bank (\d+) lane (\d+): (\d+) cycles$")
FIGURE = re.compile(r"FIGURE victim_latency_cycles (\d+)$")


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {words}")
    sys.exit(0 if good else 1)


def run(command, log, timeout):
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        result(False, f"{command[0]} ran past {timeout} s")
    except OSError as error:
        result(False, f"{command[0]} could not start: {error}")
    log.write_text(ran.stdout + ran.stderr)
    return ran


# Sources of designs/vce_top.json, with the kit's cells and our own SRAM models
design = json.loads((ROOT / "designs" / "vce_top.json").read_text())
bench = design["bench"]
try:
    cells = cell_models(ROOT / "build" / "checks" / "cells")
except RuntimeError as error:
    result(False, str(error))
sources = [cells, *sorted((ROOT / "rtl" / "models").glob("*.sv"))]
sources += [ROOT / name for name in design["files"] + bench["files"]]
for path in sources:
    if not path.is_file():
        result(False, f"missing {path}")
WORK.mkdir(parents=True, exist_ok=True)

# The bench's main coroutine is one C++ function of about a million lines. gcc had not
# finished it after 29 minutes at -O1, so we compile at -O0, which takes under two.
started = time.monotonic()
objects = WORK / "obj"
command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "--x-assign", "unique", "--x-initial", "unique", "--output-groups", "3", "--output-split-cfuncs", "1000",
           "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", str(objects),
           *[f"-I{ROOT / name}" for name in bench["inc"]], *map(str, sources)]
built = run(command, WORK / "verilate.log", 1800)
if built.returncode:
    errors = [line for line in built.stderr.splitlines() if line.startswith("%Error")]
    result(False, f"verilator failed: {' | '.join(errors[:3]) or built.stderr.strip()[-300:]}")
command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", "3", "OPT_FAST=-O0", "OPT_SLOW=-O0"]
built = run(command, WORK / "compile.log", 3600)
if built.returncode:
    errors = [line for line in built.stderr.splitlines() if "error" in line]
    result(False, f"compile failed: {' | '.join(errors[:3]) or built.stderr.strip()[-300:]}")
build_seconds = time.monotonic() - started

# Run from the root, where the testbench reads tests/cases
started = time.monotonic()
log = WORK / "run.log"
ran = run([str(objects / "bench"), f"+test={NAME}", "+period_ns=1.25"], log, 1800)
run_seconds = time.monotonic() - started
output = ran.stdout.splitlines()
verdicts = [line for line in output if line in ("BENCH PASS", "BENCH FAIL")]
figures = [int(match.group(1)) for match in map(FIGURE.match, output) if match]
cases = [tuple(map(int, match.groups())) for match in map(CASE.match, output) if match]
if ran.returncode or len(verdicts) != 1 or len(figures) != 1:
    result(False, f"the run gave no verdict or no figure line (exit {ran.returncode}), log in {log}")

# Verdict
worst = figures[0]
over = [case for case in cases if case[2] > LIMIT]
words = (f"worst {worst} cycles against {LIMIT}, {len(over)} of {len(cases)} cases over, "
         f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
if len(cases) != CASES:
    words += f"; {CASES} cases expected"
if cases and worst != max(case[2] for case in cases):
    words += f"; the figure differs from the worst case ({max(case[2] for case in cases)})"
errors = [line for line in output if line.startswith("ERROR") and "victim latency over" not in line]
if errors:
    words += f"; {errors[0]}"
good = verdicts[0] == "BENCH PASS" and len(cases) == CASES and not over and worst == max(case[2] for case in cases)
result(good, words)
