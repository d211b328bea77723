# The project's own sign-off checks, from the project's root: python3 signoff/checks/run_all.py
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKS = "signoff/checks"


def final_database(level):
    configured = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text()).get("files", {}).get("odb")
    return configured or f"build/{level}/results/asap7/{level}/base/6_final.odb"


bank_db, top_db = final_database("vce_bank"), final_database("vce_top")
bank_netlist, top_netlist = "build/signoff/vce_bank/layout/final.v", "build/signoff/vce_top/layout/final.v"
bank_map, top_map = "build/checks/chains/vce_bank_chains.csv", "build/checks/chains/vce_top_chains.csv"
odb = ["openroad", "-python", "-no_splash", "-exit"]

checks = [
    ("chain_map/vce_bank", odb + ["scripts/chain_map.py", bank_db, bank_map]),
    ("chain_map/vce_top", odb + ["scripts/chain_map.py", top_db, top_map, "--bank", bank_map]),
    ("scan_chains", ["python3", f"{CHECKS}/scan_chains.py", top_map]),
    ("shift_sim", ["python3", f"{CHECKS}/shift_sim.py", "vce_top", top_map, top_netlist, bank_netlist]),
    ("xprop_sim/rtl", ["python3", f"{CHECKS}/xprop_sim.py"]),
    ("victim_latency", ["python3", f"{CHECKS}/victim_latency.py"]),
    ("xprop_sim/netlist", ["python3", f"{CHECKS}/xprop_sim.py", top_netlist, bank_netlist]),
    ("slvt_share", odb + [f"{CHECKS}/slvt_share.py", top_db, f"{bank_db}*4"]),
    ("hold_buffers", odb + [f"{CHECKS}/hold_buffers.py", top_db, f"{bank_db}*4"]),
    ("bank_utilization", odb + [f"{CHECKS}/utilization.py", bank_db]),
    ("outline_aspect", odb + [f"{CHECKS}/outline.py", top_db]),
    ("plain_channels/vce_top", odb + [f"{CHECKS}/channels.py", top_db]),
    ("plain_channels/vce_bank", odb + [f"{CHECKS}/channels.py", bank_db]),
    ("cell_estimate/vce_bank", odb + [f"{CHECKS}/cell_estimates.py", bank_db]),
    ("cell_estimate/vce_top", odb + [f"{CHECKS}/cell_estimates.py", top_db]),
    ("clock_skew", ["python3", f"{CHECKS}/clock_skew.py", "vce_top"]),
    ("shift_phases", ["python3", f"{CHECKS}/shift_phases.py"]),
    ("flat_timing", ["python3", f"{CHECKS}/flat_timing.py"]),
    ("shift_power", ["python3", f"{CHECKS}/shift_power.py"]),
    ("via_enclosure/vce_bank", ["python3", f"{CHECKS}/via_enclosure.py", bank_db.removesuffix(".odb") + ".gds",
                                "--name", "via_enclosure/vce_bank"]),
    ("via_enclosure/vce_top", ["python3", f"{CHECKS}/via_enclosure.py", top_db.removesuffix(".odb") + ".gds",
                               "--name", "via_enclosure/vce_top"]),
    ("edge_gaps/vce_bank", ["python3", f"{CHECKS}/edge_gaps.py", bank_db.removesuffix(".odb") + ".gds",
                            "--name", "edge_gaps/vce_bank"]),
    ("edge_gaps/vce_top", ["python3", f"{CHECKS}/edge_gaps.py", top_db.removesuffix(".odb") + ".gds",
                           "--name", "edge_gaps/vce_top"]),
]

pending = set()
pending_file = ROOT / "signoff" / "pending"
if pending_file.is_file():
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip() and not line.startswith("#")}

# A check passes only on its own PASS line and a zero exit.
passed = failed = 0
for name, command in checks:
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=7200)
        output = ran.stdout.strip().splitlines()
        if name.startswith("chain_map"):
            good = ran.returncode == 0 and bool(output) and "chains of" in output[-1]
            detail = output[-1] if good else ((ran.stderr.strip() or ran.stdout.strip()).splitlines() or ["no output"])[-1]
        else:
            verdicts = [line for line in output if line.startswith(("PASS", "FAIL"))]
            good = ran.returncode == 0 and bool(verdicts) and verdicts[-1].startswith("PASS")
            detail = verdicts[-1].split(": ", 1)[-1] if verdicts else f"no verdict (exit {ran.returncode})"
        detail = detail.removeprefix("chain_map: ")
    except subprocess.TimeoutExpired:
        good, detail = False, "timed out"
    line = f"{'PASS' if good else 'FAIL'}  {name}: {detail}"
    if not good and (name in pending or name.split("/")[0] in pending):
        line += "  (pending)"
    print(line, flush=True)
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
