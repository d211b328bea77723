# Clock skew per domain and per phase, flat: python3 signoff/checks/clock_skew.py LEVEL [--views FOLDER | --db PLACED.odb]
import argparse
import sys

from arrivals import BANKS, CORNERS, Missing, sessions

NAME = "clock_skew"
LIMIT = 100.0
MODES = ("func", "shift")

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=("vce_top", "vce_bank"))
trial = parser.add_mutually_exclusive_group()
trial.add_argument("--views", help="a trial: level folders laid out as build/signoff is (NAME/layout/final.v, NAME/parasitics/CORNER.spef)")
trial.add_argument("--db", help="a trial: a database with a built tree, timed on placement estimates with the banks as Liberty views")
arguments = parser.parse_args()

if arguments.db and arguments.level == "vce_top":
    LABEL = f"trial on placement estimates of {arguments.db}, banks' registers not included; "
elif arguments.db:
    LABEL = f"trial on placement estimates of {arguments.db}; "
elif arguments.views:
    LABEL = f"trial on the views under {arguments.views}; "
else:
    LABEL = ""


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}/{arguments.level}: {LABEL}{words}")
    sys.exit(0 if good else 1)


try:
    timings = sessions(arguments.level, MODES, CORNERS, arguments.db, arguments.views)
except Missing as error:
    result(False, str(error))

# Skew is the spread of the late arrivals of each clock's rising edge over
# its registers, so it bounds the skew between any two of them.
worst, problems = {}, []
for (mode, corner), timing in timings.items():
    domains, clocked, inverted = {}, set(), 0
    for (pin, clock), (_, late, flipped) in timing.latencies("register").items():
        domains.setdefault(clock, []).append((late, pin))
        clocked.add(pin)
        inverted += flipped
        if arguments.level == "vce_top" and mode == "shift" and pin.startswith("u_bank"):
            bank = pin.split("/")[0]
            if clock != f"shift_{bank.removeprefix('u_')}":
                problems.append(f"{pin} is clocked by {clock} in shift at {corner}")
    if len(clocked) != timing.registers:
        problems.append(f"{timing.registers - len(clocked)} of {timing.registers} registers have no clock arrival in {mode} at {corner} ({timing.log})")
    if arguments.level == "vce_top" and not arguments.db:
        seen = {pin.split("/")[0] for pin in clocked if pin.startswith("u_bank")}
        if seen != set(BANKS):
            problems.append(f"no register of {', '.join(sorted(set(BANKS) - seen))} in {mode} at {corner}")
    for clock, values in sorted(domains.items()):
        (earliest, first), (latest, last) = min(values), max(values)
        skew = latest - earliest
        print(f"{mode} {corner} {clock}: {len(values)} registers, late arrivals {earliest:.1f} to {latest:.1f} ps, skew {skew:.1f} ps"
              f" ({first} to {last})", flush=True)
        key = f"{mode} {clock}"
        if skew > worst.get(key, (-1.0,))[0]:
            worst[key] = (skew, corner, len(values))
    if inverted:
        print(f"{mode} {corner}: {inverted} registers take the clock through an odd number of inversions", flush=True)

if not worst:
    result(False, "no register clock arrival")
over = [f"{key} {skew:.0f} ps at {corner}" for key, (skew, corner, _) in sorted(worst.items()) if skew > LIMIT]
summary = ", ".join(f"{key} {skew:.0f} ps ({count} registers, {corner})" for key, (skew, corner, count) in sorted(worst.items()))
failing = over + problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else [])
result(not failing, f"worst skew {summary}; limit {LIMIT:g} ps" + (f"; failing: {'; '.join(failing)}" if failing else ""))
