# Hand-off views and reports from the final database of each level: python3 scripts/handoff.py [--bank DIR] [--top DIR] ...
import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
BANK, TOP = "vce_bank", "vce_top"
LEVELS = (BANK, TOP)
MODES = ("func", "shift")
TIMING_CORNERS = ("SS", "FF")
SPEF_CORNERS = ("SS", "TT", "FF")
VIEW_CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")
IR_MARGIN = 1.25


def results(level, variant):
    return f"build/{level}/results/asap7/{level}/{variant}"


# The top's final database is that of its hold trim (eco_trim/), which
# follows its closure ECO (eco_fix/), its hold ECO (eco_hold/) and its timing
# ECO (eco/); the latest of them that has written a GDS.
top_default = next((results(TOP, variant) for variant in ("eco_trim", "eco_fix", "eco_hold", "eco", "base")
                    if (ROOT / results(TOP, variant) / "6_final.gds").is_file()), results(TOP, "base"))

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--bank", default=results(BANK, "eco"), help="folder of the bank's final database")
parser.add_argument("--top", default=top_default, help="folder of the top's final database")
parser.add_argument("--bank-views", help="folder of the bank's LEF and Liberty (default: --bank)")
parser.add_argument("--top-views", help="folder of the top's LEF and Liberty (make top-abstract); "
                    "without it the hand-off has no views of the top, and its summary says so")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                    help="sign-off run of a level (default build/signoff/LEVEL)")
parser.add_argument("--power", action="append", default=[], metavar="LEVEL:MODE=DIR",
                    help="sign-off run with a level's power and drop in a mode "
                         "(default build/signoff/LEVEL for func, build/signoff/LEVEL_shift_power for shift)")
arguments = parser.parse_args()

problems, notes = [], []


def path_of(name):
    path = pathlib.Path(name)
    return path if path.is_absolute() else ROOT / path


def shown(path):
    path = pathlib.Path(os.path.normpath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need(path, what):
    if path.is_file():
        return True
    problems.append(f"{what}: no {shown(path)}")
    return False


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target, what):
    if need(source, what):
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)


def overrides(entries, pattern, what):
    found = {}
    for entry in entries:
        match = re.fullmatch(pattern, entry)
        if not match:
            sys.exit(f"handoff: {what} {entry!r} is not of the form {pattern}")
        found[match.groups()[:-1]] = path_of(match.groups()[-1])
    return found


folders = {BANK: path_of(arguments.bank), TOP: path_of(arguments.top)}
views = {BANK: path_of(arguments.bank_views) if arguments.bank_views else folders[BANK]}
if arguments.top_views:
    views[TOP] = path_of(arguments.top_views)
else:
    notes.append("no LEF or Liberty of the top: the hand-off was made without --top-views "
                 "(the top's own views, make top-abstract, are not part of make handoff)")
runs = {level: ROOT / "build" / "signoff" / level for level in LEVELS}
runs.update({level: path for (level,), path in overrides(arguments.run, r"(vce_bank|vce_top)=(.+)", "--run").items()})
power_runs = {(level, "func"): runs[level] for level in LEVELS}
power_runs.update({(level, "shift"): ROOT / "build" / "signoff" / f"{level}_shift_power" for level in LEVELS})
power_runs.update(overrides(arguments.power, r"(vce_bank|vce_top):(func|shift)=(.+)", "--power"))

out = path_of(arguments.out)
if (ROOT / "build").resolve() not in out.resolve().parents:
    sys.exit(f"handoff: {arguments.out} is not inside the project's build folder")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Final databases
databases = {}
for level in LEVELS:
    folder = folders[level]
    for suffix in ("odb", "gds", "v"):
        need(folder / f"6_final.{suffix}", f"{level} final database")
    if (folder / "6_final.odb").is_file():
        databases[level] = (folder / "6_final.odb", sha256(folder / "6_final.odb"))
    copy(folder / "6_final.v", out / level / f"{level}.v", f"{level} netlist")
    for mode in MODES:
        copy(ROOT / "constraints" / f"{level}_{mode}.sdc", out / level / f"{level}_{mode}.sdc", f"{level} {mode} constraints")

# LEF and Liberty
# A view older than its database cannot have been written from it.
for level in views:
    for name in [f"{level}.lef", *(f"{level}_{corner}.lib" for corner in VIEW_CORNERS)]:
        view = views[level] / name
        copy(view, out / level / name, f"{level} views")
        if view.is_file() and level in databases and view.stat().st_mtime < databases[level][0].stat().st_mtime:
            problems.append(f"{level} views: {shown(view)} is older than {shown(databases[level][0])}, "
                            "so it was not written from the final database")


def report_of(run, what, judged=True):
    """A sign-off run's report, checked to have judged the level's final database."""
    path = run / "report.json"
    if not need(path, what):
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        problems.append(f"{what}: {shown(path)} cannot be read ({error})")
        return None
    if judged:
        judged_database(report, run, what)
    return report


def judged_database(report, run, what):
    level = report.get("top")
    if level in databases:
        database, digest = databases[level]
        judged = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
        if digest not in report.get("inputs", {}).values():
            problems.append(f"{what}: the run in {shown(run)} judged {', '.join(judged) or 'no database'}, "
                            f"not {shown(database)} as it is now")


def item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    return None


# Sign-off runs, parasitics and timing
reports = {}
for level in LEVELS:
    run = runs[level]
    reports[level] = report = report_of(run, f"{level} sign-off run")
    if report is not None:
        copy(run / "report.json", out / level / "reports" / "signoff_report.json", f"{level} sign-off run")
    for corner in SPEF_CORNERS:
        copy(run / "parasitics" / f"{corner}.spef", out / level / f"{level}_{corner}.spef", f"{level} parasitics")
    # The project's SDC sources sign-off's own procedures, so the constraints
    # as sign-off resolved them go beside it, readable by any timer.
    for mode in MODES:
        copy(run / "timing" / mode / "SS" / "effective.sdc", out / level / f"{level}_{mode}_resolved.sdc",
             f"{level} {mode} resolved constraints")
        for corner in TIMING_CORNERS:
            for kind in ("setup", "hold"):
                copy(run / "timing" / mode / corner / f"{kind}.rpt",
                     out / level / "reports" / "timing" / f"{mode}_{corner}_{kind}.rpt", f"{level} timing report")

# Power and static drop
limits = {}
for level in LEVELS:
    try:
        limits[level] = float(tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        problems.append(f"{level} drop limit: no limits.ir_drop_pct in signoff/{level}.limits.toml ({error})")


def macro_power(level, mode):
    """The per-instance power that the level's sign-off configuration adds in a mode."""
    configuration = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    added = {}
    for name in configuration.get("include", []):
        included = tomllib.loads((ROOT / name.replace("$power", mode)).read_text())
        added.update(included.get("power", {}).get("macro_mw", {}))
    return added


def own_shift_power(level):
    """The project's own shift power and drop of the bank, if it ran on the final database."""
    work = ROOT / "build" / "checks" / "shift_power"
    log = work / "openroad.log"
    what = f"{level} shift power (own check shift_power)"
    if not need(log, what):
        return None
    configured = path_of(tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())["files"]["odb"])
    database = databases.get(level, (None,))[0]
    if database is None or configured.resolve() != database.resolve():
        problems.append(f"{what}: it runs on {shown(configured)}, not on the final database")
        return None
    stale = [shown(path) for path in (database, database.with_suffix(".v"), database.with_suffix(".spef"))
             if path.is_file() and path.stat().st_mtime > log.stat().st_mtime]
    if stale:
        problems.append(f"{what}: {shown(log)} is older than {', '.join(stale)}; run signoff/checks/shift_power.py again")
        return None
    text = log.read_text()
    blocks = re.split(r"^########## IR report #+$", text, flags=re.M)[1:]
    figures = {}
    for block in blocks:
        net = re.search(r"^Net\s*:\s*(\S+)", block, re.M)
        values = dict(re.findall(r"^(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", block, re.M))
        if net and len(values) == 3:
            figures[net[1]] = {name: float(value) for name, value in values.items()}
    if "SHIFT DONE" not in text or set(figures) != set(RAILS):
        problems.append(f"{what}: {shown(log)} has no finished IR report of both rails")
        return None
    shutil.copyfile(log, out / level / "reports" / "ir" / "shift_own_check.log")
    supply = figures["VDD"]["Supply voltage"]
    rails = {}
    for net in RAILS:
        place = ""
        voltages = work / f"{net}.voltage.csv"
        if voltages.is_file() and voltages.stat().st_mtime >= database.stat().st_mtime:
            worst = None
            for row in voltages.read_text().splitlines()[1:]:
                fields = row.split(",")
                drop = supply - float(fields[5]) if net == "VDD" else float(fields[5])
                if worst is None or drop > worst[0]:
                    worst = (drop, f"{fields[0].replace(chr(92), '')} ({float(fields[3]):.2f}, {float(fields[4]):.2f})")
            place = worst[1] if worst else ""
        rails[net] = (100 * figures[net]["Worstcase IR drop"] / supply, place)
    return {"power_mw": figures["VDD"]["Total power"] * 1e3, "rails": rails,
            "source": f"own check shift_power ({shown(log)})"}


supply_rows = []
for level in LEVELS:
    (out / level / "reports" / "ir").mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        run = power_runs[(level, mode)]
        what = f"{level} {mode} power"
        # Sign-off's power check cannot time the bank's shift run, so the own check stands in for it.
        own = level == BANK and mode == "shift"
        if own and not (run / "report.json").is_file():
            report = {}
        else:
            report = report_of(run, what, judged=False)
        figures = None
        if report is not None and "ir_drop_pct" in report.get("figures", {}):
            judged_database(report, run, what)
            rails = {}
            for net in RAILS:
                entry = item(report, "ir", f"drop/{net}")
                found = re.match(r"([\d.]+) %.*? at (.+)$", entry["text"]) if entry else None
                if not found:
                    problems.append(f"{what}: the run in {shown(run)} has no drop of {net}")
                    continue
                rails[net] = (float(found[1]), found[2])
                copy(run / "ir" / f"{net}.log", out / level / "reports" / "ir" / f"{mode}_{net}.log", what)
            figures = {"power_mw": report["figures"]["power_mw"], "rails": rails, "source": f"sign-off run {shown(run)}"}

            # A run made before the configuration added a hardened block's power would leave it out.
            instances = run / "power" / "instances.tsv"
            if need(instances, what):
                cells = [line.split("\t")[1] for line in instances.read_text().splitlines()[1:] if "\t" in line]
                added = macro_power(level, mode)
                least = sum(added.get(cell, 0.0) for cell in cells)
                if figures["power_mw"] < least:
                    problems.append(f"{what}: the run in {shown(run)} gives {figures['power_mw']:.1f} mW, less than the "
                                    f"{least:.1f} mW that the configuration now adds for its macros and blocks")
        elif report is not None and own:
            figures = own_shift_power(level)
        elif report is not None:
            problems.append(f"{what}: the run in {shown(run)} gives no static drop")
        if figures is None:
            continue
        for net, (percent, place) in sorted(figures["rails"].items()):
            supply_rows.append((level, mode, net, figures["power_mw"], percent, place, figures["source"]))

# GDS of the top with the final bank merged in
# The top's flow merges the bank GDS that its own views came from, which may
# be an earlier bank than the final one, so the bank cell is compared and,
# where it differs, replaced by the final bank's.
MERGE = r'''
import json, os
try:
    import klayout.db as db
except ImportError:
    import pya as db

top_gds, bank_gds, merged_gds = os.environ["HANDOFF_TOP_GDS"], os.environ["HANDOFF_BANK_GDS"], os.environ["HANDOFF_MERGED_GDS"]
top_name, bank_name = os.environ["HANDOFF_TOP"], os.environ["HANDOFF_BANK"]


def geometry(layout, cell):
    found = {(str(layout.get_info(layer)), str(shape)) for layer in layout.layer_indexes() for shape in cell.shapes(layer).each()}
    return found | {(layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()}


def tree(layout, cell):
    """Shapes and placements of a cell and of every cell below it, by name; ORFS's merge doubles the shapes of shared cells."""
    return {layout.cell(index).name: geometry(layout, layout.cell(index)) for index in {cell.cell_index(), *cell.called_cells()}}


def labels(layout, cell):
    return sorted((str(layout.get_info(layer)), shape.text.string, shape.text.x, shape.text.y)
                  for layer in layout.layer_indexes() for shape in cell.shapes(layer).each() if shape.is_text())


found = {}
top = db.Layout()
top.read(top_gds)
bank = db.Layout()
bank.read(bank_gds)
final = bank.cell(bank_name)
if [cell.name for cell in top.top_cells()] != [top_name] or [cell.name for cell in bank.top_cells()] != [bank_name] or top.dbu != bank.dbu:
    found["error"] = (f"top cells {[cell.name for cell in top.top_cells()]} at {top.dbu} um and "
                      f"{[cell.name for cell in bank.top_cells()]} at {bank.dbu} um")
else:
    held = top.cell(bank_name)
    found["instances"] = sum(1 for inst in top.cell(top_name).each_inst() if top.cell(inst.cell_index).name == bank_name)
    final_tree = tree(bank, final)
    found["held_final"] = held is not None and tree(top, held) == final_tree
    found["held"] = held is not None
    # Library and via cells come from both files under one name, and must be the same shapes.
    shared = sorted({cell.name for cell in top.each_cell()} & {cell.name for cell in bank.each_cell()} - {bank_name})
    clashes = [name for name in shared if geometry(top, top.cell(name)) != geometry(bank, bank.cell(name))]
    if held is not None and labels(top, held) != labels(bank, final):
        found["error"] = "the final bank's pin labels differ from those of the bank in the top's GDS"
    elif clashes:
        found["error"] = f"cells of one name differ between the two files: {', '.join(clashes[:5])}"
    elif not found["held_final"]:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        top.read(bank_gds, options)
        for cell in list(top.top_cells()):
            if cell.name != top_name:
                top.prune_cell(cell.cell_index(), -1)
        if tree(top, top.cell(bank_name)) != final_tree:
            found["error"] = "the merged bank cell does not match the final bank"
        if "error" not in found:
            top.write(merged_gds)
print("MERGE " + json.dumps(found))
'''


def klayout_command(script):
    python = os.environ.get("PYTHON_EXE")
    for candidate in filter(None, [python, "python3"]):
        if shutil.which(candidate) and subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return [candidate, str(script)]
    if shutil.which("klayout"):
        return ["klayout", "-b", "-r", str(script)]
    return None


top_gds, bank_gds = folders[TOP] / "6_final.gds", folders[BANK] / "6_final.gds"
copy(bank_gds, out / BANK / f"{BANK}.gds", "bank GDS")
if top_gds.is_file() and bank_gds.is_file():
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "merge.py"
        script.write_text(MERGE)
        command = klayout_command(script)
        if command is None:
            problems.append("top GDS: neither $PYTHON_EXE, python3 nor klayout reads GDS with KLayout")
        else:
            environment = dict(os.environ, HANDOFF_TOP_GDS=str(top_gds), HANDOFF_BANK_GDS=str(bank_gds),
                               HANDOFF_MERGED_GDS=str(out / TOP / f"{TOP}.gds"), HANDOFF_TOP=TOP, HANDOFF_BANK=BANK)
            merged = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=3600)
            reported = [line for line in merged.stdout.splitlines() if line.startswith("MERGE ")]
            found = json.loads(reported[-1][6:]) if reported else {"error": (merged.stderr.strip().splitlines() or ["no output"])[-1]}
            netlist = folders[TOP] / "6_final.v"
            expected = len(re.findall(rf"^\s*{BANK}\s+\S+\s*\(", netlist.read_text(), re.M)) if netlist.is_file() else None
            if merged.returncode or "error" in found:
                problems.append(f"top GDS: {found.get('error', f'exit {merged.returncode}')}")
            elif found["instances"] != expected:
                problems.append(f"top GDS: {found['instances']} instances of {BANK}, the netlist has {expected}")
            elif found["held_final"]:
                shutil.copyfile(top_gds, out / TOP / f"{TOP}.gds")
                notes.append(f"{shown(top_gds)} already holds the final bank of {shown(bank_gds)}; copied as it is")
            else:
                notes.append(f"{shown(top_gds)} holds {'another' if found['held'] else 'no'} {BANK} layout; "
                             f"its {BANK} cell was replaced by that of {shown(bank_gds)}")

# Bank files that the top's sign-off run read, against those handed off
handed = {"6_final.gds": folders[BANK] / "6_final.gds"}
handed.update({name: views[BANK] / name for name in [f"{BANK}.lef", *(f"{BANK}_{corner}.lib" for corner in VIEW_CORNERS)]})
for name, digest in (reports.get(TOP) or {}).get("inputs", {}).items():
    bank_file = handed.get(pathlib.Path(name).name)
    if f"/{BANK}/" in name and bank_file is not None and bank_file.is_file() and sha256(bank_file) != digest:
        notes.append(f"the top's sign-off run read {name}, which differs from the handed-off {shown(bank_file)}")

# Chain map
for level, extra in ((BANK, []), (TOP, ["--bank", shown(out / "chains" / f"{BANK}_chains.csv")])):
    if level not in databases:
        problems.append(f"{level} chain map: no final database")
        continue
    mapped = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "chain_map.py"),
                             shown(databases[level][0]), shown(out / "chains" / f"{level}_chains.csv"), *extra],
                            capture_output=True, text=True, cwd=ROOT, timeout=3600)
    reported = [line for line in (mapped.stdout + mapped.stderr).splitlines() if line.startswith("chain_map:")]
    if mapped.returncode or not reported or "chains of" not in reported[-1]:
        problems.append(f"{level} chain map: {reported[-1] if reported else f'exit {mapped.returncode}'}")

# Summary
lines = ["Generated by scripts/handoff.py from the final databases; do not edit", ""]
lines += ["Sources", ""]
for level in LEVELS:
    verdict = reports[level].get("verdict", "?") if reports.get(level) else "missing"
    lines.append(f"{level}: database {shown(folders[level])}, views {shown(views[level]) if level in views else 'none'}, "
                 f"sign-off run {shown(runs[level])} ({verdict})")
lines += [f"note: {note}" for note in notes]

lines += ["", "Worst slack, ns (setup and hold, sign-off run of each level)", ""]
lines.append(f"{'Level':10}{'Mode':7}{'Corner':8}{'Setup':>10}{'Hold':>10}")
for level in LEVELS:
    figures = (reports.get(level) or {}).get("figures", {})
    for mode in MODES:
        for corner in TIMING_CORNERS:
            setup, hold = (figures.get(f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold"))
            if setup is None or hold is None:
                problems.append(f"{level} timing: no slack figures for {mode} at {corner} in its sign-off run")
                continue
            lines.append(f"{level:10}{mode:7}{corner:8}{setup:>10.4f}{hold:>10.4f}")

lines += ["", f"Static drop per rail; the limit is the level's share at the workload power, "
              f"and the requirement holds at {IR_MARGIN} times that power", ""]
lines.append(f"{'Level':10}{'Mode':7}{'Rail':6}{'Power mW':>10}{'Drop %':>9}{f'x{IR_MARGIN} %':>9}"
             f"{'Limit %':>9}{f'x{IR_MARGIN} %':>9}  Worst at; source")
for level, mode, net, power, percent, place, source in supply_rows:
    limit = limits.get(level)
    limit_text = f"{limit:>9.2f}{IR_MARGIN * limit:>9.2f}" if limit is not None else f"{'?':>9}{'?':>9}"
    lines.append(f"{level:10}{mode:7}{net:6}{power:>10.2f}{percent:>9.3f}{IR_MARGIN * percent:>9.3f}"
                 f"{limit_text}  {place or '-'}; {source}")

chains = out / "chains" / f"{TOP}_chains.txt"
if chains.is_file():
    lines += ["", "Scan chains", "", chains.read_text().strip().splitlines()[-1]]

if problems:
    lines += ["", "Missing or wrong", ""] + [f"- {problem}" for problem in problems]
(out / "summary.txt").write_text("\n".join(lines) + "\n")

# Checksums, sha256sum's format
files = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "SHA256SUMS")
(out / "SHA256SUMS").write_text("".join(f"{sha256(path)}  {path.relative_to(out)}\n" for path in files))

if problems:
    print("\n".join(f"handoff: {problem}" for problem in problems), file=sys.stderr)
    print(f"handoff: FAILED, missing or wrong: {len(problems)} (listed in {shown(out / 'summary.txt')})", file=sys.stderr)
    sys.exit(1)
print(f"handoff: {len(files)} files in {shown(out)}, summary in {shown(out / 'summary.txt')}")
