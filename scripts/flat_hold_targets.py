# Flat hold targets for the top's hold trim:
#   python3 scripts/flat_hold_targets.py --top RESULTS --bank BANK_VIEWS --out TARGETS --logs DIR
#
# Times both levels flat at FF in each mode, as the flat timing check does
# (the top's and the bank's netlists, one SPEF joined across the bank edges),
# from the top's routed results (6_final.v, 6_final.spef) and the bank's
# final views (flow/scripts/flat_hold_list.tcl). Each top-level register
# endpoint whose flat hold slack is under the margin is written as
# "mode endpoint shortfall" a line, the shortfall in ps being the margin less
# the flat slack. The top's own timing reads the banks by their views and
# does not see these misses; flow/scripts/trim_swap.tcl raises each such
# endpoint's own hold slack by its shortfall. Endpoints inside a bank, which
# the top cannot mend, are counted in the output and left to the flat timing
# check.
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "signoff" / "checks"))
from arrivals import BANKS, Missing, timing_session  # noqa: E402
from flat_timing import join_parasitics  # noqa: E402

NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"
LINES = {
    "miss": re.compile(rf"FLATHOLD miss (\S+) ({NUMBER})$"),
    "worst": re.compile(rf"FLATHOLD worst ({NUMBER}) top (\d+) inside (\d+)$"),
    "done": re.compile(r"FLATHOLD done$"),
}
SCRIPT = "../../flow/scripts/flat_hold_list.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's routed results: 6_final.v and 6_final.spef")
parser.add_argument("--bank", required=True, help="the bank's final views: 6_final.v and 6_final.spef")
parser.add_argument("--out", required=True, help="the target list to write")
parser.add_argument("--logs", required=True, help="folder for the joined SPEF and the session logs")
parser.add_argument("--hold-margin", type=float, default=1.0, help="ps, at FF")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def needed(folder, name):
    path = ROOT / folder / name
    if not path.is_file():
        raise Missing(f"no {path}")
    return str(path)


def main():
    import os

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
    print(f"flat hold: {joined} nets joined across the bank edges into {spef}", flush=True)

    os.environ["FLAT_HOLD_MARGIN"] = str(arguments.hold_margin)
    targets = []
    for mode in ("func", "shift"):
        log = logs / f"hold_{mode}_FF.log"
        found, where = timing_session(SCRIPT, "vce_top", mode, "FF", [bank_netlist, top_netlist], spef, None, log,
                                      ("FLATHOLD ",), LINES, threads=arguments.threads, timeout=3600, optional=("miss",))
        unannotated, partial = map(int, found["annotation"][-1])
        if unannotated or partial:
            raise Missing(f"{unannotated} loaded nets have no parasitics and {partial} have them in part ({log})")
        worst, top, inside = found["worst"][-1]
        misses = found.get("miss", [])
        if int(top) != len(misses):
            raise Missing(f"{len(misses)} miss lines for {top} endpoints in {where}")
        print(f"flat hold: {mode} FF worst {float(worst):.2f} ps, {top} top endpoints and {inside} inside the banks"
              f" under {arguments.hold_margin} ps ({where})", flush=True)
        targets += [f"{mode} {endpoint} {arguments.hold_margin - float(slack):.4f}" for endpoint, slack in misses]
    pathlib.Path(arguments.out).write_text("".join(line + "\n" for line in targets))
    print(f"flat hold: {len(targets)} targets in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"flat hold: {error}")
        sys.exit(1)
