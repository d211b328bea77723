# Shift phase separation at the partition clock muxes: python3 signoff/checks/shift_phases.py [--db PLACED.odb]
import argparse
import sys

from arrivals import CORNERS, Missing, session

NAME = "shift_phases"
PERIOD = 10000.0
LEAST = 1500.0
ORDER = ["shift_top", "shift_bank0", "shift_bank1", "shift_bank2", "shift_bank3"]

parser = argparse.ArgumentParser()
parser.add_argument("--db", help="a top database with a built tree, timed on placement estimates instead of the routed views")
arguments = parser.parse_args()


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {words}")
    sys.exit(0 if good else 1)


# Each phase rises once a period. The gap from one phase to the next counts
# from the first one's late arrival to the next one's early arrival, and the
# last phase is followed by the first of the next period.
problems, summary = [], []
for corner in CORNERS:
    try:
        arrivals = session("vce_top", "shift", corner, arguments.db)
    except Missing as error:
        result(False, str(error))
    phases = {}
    for (kind, pin, clock, edge), (early, late) in arrivals.items():
        if kind == "mux" and edge == "^" and clock in ORDER:
            if clock in phases:
                result(False, f"{clock} reaches more than one clock mux output at {corner}")
            phases[clock] = (early % PERIOD, late % PERIOD, pin)
    missing = [clock for clock in ORDER if clock not in phases]
    if missing:
        result(False, f"no arrival of {', '.join(missing)} at a clock mux output at {corner}")
    ordered = sorted(ORDER, key=lambda clock: phases[clock][1])
    start = ordered.index("shift_top")
    if ordered[start:] + ordered[:start] != ORDER:
        problems.append(f"phases in the order {', '.join(ordered)} at {corner}")
    gaps = []
    for index, clock in enumerate(ORDER):
        following = ORDER[(index + 1) % len(ORDER)]
        gap = (phases[following][0] - phases[clock][1]) % PERIOD
        gaps.append(gap)
        if gap < LEAST:
            problems.append(f"{clock} to {following} {gap:.0f} ps at {corner}")
    summary.append(f"{corner} " + "/".join(f"{gap:.0f}" for gap in gaps))

result(not problems, f"gaps top-bank0-bank1-bank2-bank3-top in ps: {'; '.join(summary)}; least {LEAST:g}"
       + (" (placement estimates)" if arguments.db else "") + (f"; {'; '.join(problems)}" if problems else ""))
