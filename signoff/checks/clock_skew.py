# Clock skew per domain and per phase, flat: python3 signoff/checks/clock_skew.py LEVEL [--db PLACED.odb]
import argparse
import sys

from arrivals import CORNERS, Missing, session

NAME = "clock_skew"
LIMIT = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--db", help="a database with a built tree, timed on placement estimates instead of the routed views")
arguments = parser.parse_args()


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}/{arguments.level}: {words}")
    sys.exit(0 if good else 1)


# Skew is the spread of the late rising arrivals over the registers of one
# clock, so it bounds the skew between any two of them.
worst, lines = {}, []
for mode in ("func", "shift"):
    for corner in CORNERS:
        try:
            arrivals = session(arguments.level, mode, corner, arguments.db)
        except Missing as error:
            result(False, str(error))
        domains = {}
        for (kind, pin, clock, edge), (_, late) in arrivals.items():
            if kind == "register" and edge == "^":
                domains.setdefault(clock, []).append(late)
        if not domains:
            result(False, f"no register clock arrival in {mode} at {corner}")
        for clock, values in domains.items():
            skew = max(values) - min(values)
            key = f"{mode} {clock}"
            if skew > worst.get(key, (-1.0,))[0]:
                worst[key] = (skew, corner, len(values))

over = [f"{key} {skew:.0f} ps at {corner}" for key, (skew, corner, _) in sorted(worst.items()) if skew > LIMIT]
summary = ", ".join(f"{key} {skew:.0f} ps ({count} registers, {corner})" for key, (skew, corner, count) in sorted(worst.items()))
estimate = " on placement estimates, not the routed views" if arguments.db else ""
result(not over, f"worst skew{estimate}: {summary}; limit {LIMIT:g} ps" + (f"; over: {'; '.join(over)}" if over else ""))
