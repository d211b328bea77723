# Shift phase separation at the partition clock muxes: python3 signoff/checks/shift_phases.py [--views FOLDER | --db PLACED.odb]
import argparse
import sys

from arrivals import CORNERS, Missing, sessions

NAME = "shift_phases"
PERIOD = 10000.0
LEAST = 1500.0
ORDER = ["shift_top", "shift_bank0", "shift_bank1", "shift_bank2", "shift_bank3"]
MUXES = "u_clock_ctrl.u_mux_*.u_mux/Y"

parser = argparse.ArgumentParser()
trial = parser.add_mutually_exclusive_group()
trial.add_argument("--views", help="a trial: level folders laid out as build/signoff is (NAME/layout/final.v, NAME/parasitics/CORNER.spef)")
trial.add_argument("--db", help="a trial: a top database with a built tree, timed on placement estimates")
arguments = parser.parse_args()

if arguments.db:
    LABEL = f"trial on placement estimates of {arguments.db}; "
elif arguments.views:
    LABEL = f"trial on the views under {arguments.views}; "
else:
    LABEL = ""


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {LABEL}{words}")
    sys.exit(0 if good else 1)


def gaps(times):
    """Gaps in ps from each phase's late arrival to the next one's early
    arrival, the last phase followed by the first of the next period. The
    arrivals are not folded into one period, so that a phase that overlaps
    the next one gives a negative gap."""
    found = []
    for index, clock in enumerate(ORDER):
        following = ORDER[(index + 1) % len(ORDER)]
        wrap = PERIOD if following == ORDER[0] else 0.0
        found.append((clock, following, times[following][0] + wrap - times[clock][1]))
    return found


try:
    timings = sessions("vce_top", ["shift"], CORNERS, arguments.db, arguments.views)
except Missing as error:
    result(False, str(error))

# Each phase rises once a period and is judged where it is created, at the
# output of its partition clock mux.
problems, summary = [], []
for (_, corner), timing in sorted(timings.items(), key=lambda item: CORNERS.index(item[0][1])):
    phases = {}
    for (pin, clock), (early, late, _) in timing.latencies("mux").items():
        if clock in ORDER:
            if clock in phases:
                result(False, f"{clock} reaches more than one clock mux output at {corner} ({timing.log})")
            phases[clock] = (early, late)
            print(f"{corner} {clock} at {pin}: {early:.1f} to {late:.1f} ps", flush=True)
    missing = [clock for clock in ORDER if clock not in phases]
    if missing:
        result(False, f"no arrival of {', '.join(missing)} at {MUXES} at {corner} ({timing.muxes} muxes found, {timing.log})")
    for clock, following, gap in gaps(phases):
        if gap < LEAST:
            problems.append(f"{clock} to {following} {gap:.0f} ps at {corner}")
    summary.append(f"{corner} " + "/".join(f"{gap:.0f}" for _, _, gap in gaps(phases)))

    # The same gaps over the registers of each phase, for information
    registers = {}
    for (pin, clock), (early, late, _) in timing.latencies("register").items():
        if clock in ORDER:
            first, last = registers.get(clock, (early, late))
            registers[clock] = (min(first, early), max(last, late))
    if all(clock in registers for clock in ORDER):
        spread = "/".join(f"{gap:.0f}" for _, _, gap in gaps(registers))
        print(f"{corner} gaps over the registers, not judged: {spread} ps", flush=True)
    else:
        print(f"{corner} gaps over the registers, not judged: no registers of {', '.join(clock for clock in ORDER if clock not in registers)}", flush=True)

result(not problems, f"gaps at the partition clock mux outputs ({MUXES}), not at the banks' registers,"
       f" top-bank0-bank1-bank2-bank3-top in ps: {'; '.join(summary)}; least {LEAST:g}"
       + (f"; failing: {'; '.join(problems)}" if problems else ""))
