# Flat Vt swaps for the routed top: python3 scripts/flat_vt_eco.py --top ECO_RESULTS --bank BANK_VIEWS --out SWAPS --logs DIR
#
# Times both levels flat, as the flat timing check does (the top's and the
# bank's netlists, one SPEF joined across the bank edges), from the flow's
# own results: the top's ECO (6_final.v, 6_final.spef) and the bank's final
# views. At the slow corner, in each mode, flow/scripts/flat_vt_swaps.tcl
# proposes faster Vts for the top's cells on paths under the setup margin; at
# the fast corner, in each mode, it takes back a swap that lowers a hold path
# under the hold margin. The list that is left ("instance from to" a line)
# is applied to the routed database by flow/scripts/eco_hold_vt.tcl.
import argparse
import os
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "signoff" / "checks"))
from arrivals import BANKS, Missing, timing_session  # noqa: E402
from flat_timing import join_parasitics  # noqa: E402

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "start": re.compile(rf"FLATECO start (wns|whs) ({NUMBER}) swaps (\d+)$"),
    "applied": re.compile(rf"FLATECO applied (wns|whs) ({NUMBER})$"),
    "swap": re.compile(rf"FLATECO swap (\S+) (\S+) (\S+) endpoint (\S+) ({NUMBER}) ({NUMBER})$"),
    "back": re.compile(rf"FLATECO back (\S+) (\S+) (\S+) hold ({NUMBER}) ({NUMBER})$"),
    "end": re.compile(rf"FLATECO end (wns|whs) ({NUMBER}) (?:added (\d+) swaps (\d+) under_margin (\d+)|kept (\d+) of (\d+))$"),
    "done": re.compile(r"FLATECO done$"),
}
SCRIPT = "../../flow/scripts/flat_vt_swaps.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's ECO results: 6_final.v and 6_final.spef")
parser.add_argument("--bank", required=True, help="the bank's final views: 6_final.v and 6_final.spef")
parser.add_argument("--out", required=True, help="the swap list to write")
parser.add_argument("--logs", required=True, help="folder for the joined SPEF and the session logs")
parser.add_argument("--setup-margin", type=float, default=10.0, help="ps, at SS")
parser.add_argument("--hold-margin", type=float, default=5.0, help="ps, at FF")
parser.add_argument("--dont-use", default="", help="the flow's DONT_USE_CELLS patterns")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def needed(folder, name):
    path = ROOT / folder / name
    if not path.is_file():
        raise Missing(f"no {path}")
    return str(path)


def main():
    # The session logs are named from the checkout's root
    logs = ROOT / arguments.logs
    logs.mkdir(parents=True, exist_ok=True)
    top_netlist, top_spef = needed(arguments.top, "6_final.v"), needed(arguments.top, "6_final.spef")
    bank_netlist, bank_spef = needed(arguments.bank, "6_final.v"), needed(arguments.bank, "6_final.spef")

    # One RC corner in the kit's extraction rules, so one SPEF serves both
    spef = logs / "flat.spef"
    pairs = []
    for bank in BANKS:
        pairs += [bank, bank_spef]
    pairs += [".", top_spef]
    joined = join_parasitics(pairs, spef)
    print(f"flat ECO: {joined} nets joined across the bank edges into {spef}", flush=True)

    swaps = logs / "swaps_none.txt"
    swaps.write_text("")
    os.environ.update(FLAT_DONT_USE=arguments.dont_use, FLAT_SETUP_MARGIN=str(arguments.setup_margin),
                      FLAT_HOLD_MARGIN=str(arguments.hold_margin))
    for step, corner in (("propose", "SS"), ("verify", "FF")):
        for mode in ("func", "shift"):
            out = logs / f"swaps_{step}_{mode}_{corner}.txt"
            os.environ.update(FLAT_STEP=step, FLAT_SWAPS_IN=str(swaps), FLAT_SWAPS_OUT=str(out))
            log = logs / f"{step}_{mode}_{corner}.log"
            found, where = timing_session(SCRIPT, "vce_top", mode, corner, [bank_netlist, top_netlist], spef, None, log,
                                          ("FLATECO ",), LINES, threads=arguments.threads, timeout=3600,
                                          optional=("swap", "back"))
            unannotated, partial = map(int, found["annotation"][-1])
            if unannotated or partial:
                raise Missing(f"{unannotated} loaded nets have no parasitics and {partial} have them in part ({log})")
            kind, start, _ = found["start"][-1]
            end = found["end"][-1]
            counts = f"{end[2]} added, {end[4]} endpoints left under the margin" if step == "propose" else f"{end[5]} of {end[6]} kept"
            print(f"flat ECO: {step} {mode} {corner}: {kind} {float(start):.1f} -> {float(end[1]):.1f} ps, {counts} ({log})", flush=True)
            for name, master, to, endpoint, before, after in found.get("swap", []):
                print(f"flat ECO:   {name} {master} -> {to}, {endpoint} {float(before):.1f} -> {float(after):.1f} ps")
            for name, master, to, before, after in found.get("back", []):
                print(f"flat ECO:   {name} back to {to}, hold {float(before):.1f} -> {float(after):.1f} ps")
            swaps = out
    shutil.copyfile(swaps, arguments.out)
    print(f"flat ECO: {len(swaps.read_text().splitlines())} swaps in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"flat ECO: {error}")
        sys.exit(1)
