# Clock arrivals from timing sessions on the final views, shared by the clock checks
import concurrent.futures
import functools
import hashlib
import os
import pathlib
import re
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CORNERS = ("SS", "TT", "FF")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46")
BANKS = [f"u_bank{index}" for index in range(4)]
CHECKS = ROOT / "build" / "checks" / "clocks"
WORKERS = 4
NUMBER = r"(---|-?\d+(?:\.\d+)?)"
SESSION = {
    "design": re.compile(r"DESIGN banks (\d+) leaf (\d+) unlinked (\d+)$"),
    "annotation": re.compile(r"ANNOTATION unannotated (\d+) partial (\d+)$"),
}
LINES = {
    "arrival": re.compile(rf"ARRIVAL (register|mux) (\S+) \((\S+) (\^|v)\) r {NUMBER}:{NUMBER} f {NUMBER}:{NUMBER}$"),
    "registers": re.compile(r"REGISTERS (\d+) macros (\d+)$"),
    "muxes": re.compile(r"MUXES (\d+)$"),
    "done": re.compile(r"ARRIVALS DONE$"),
}


class Missing(Exception):
    pass


def libraries(corner):
    # The kit has two releases of the FF SIMPLE_RVT library under one
    # library name. We keep the older, which the flow and signoff read.
    found = {}
    for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{corner}_nldm_*")):
        if "FAKE" not in path.name and "SRAM" not in path.name:
            found.setdefault(path.name.split(f"_{corner}_")[0], str(path))
    macros = [str(LIBERTY / f"{name}.lib") for name in MACROS]
    if not found or not all(pathlib.Path(path).is_file() for path in macros):
        raise Missing(f"no {corner} Liberty under {LIBERTY}")
    return list(found.values()) + macros


def views(level, corner, folder=None):
    """Final netlists and SPEF of a level, as signoff leaves them; the top reads its banks' too."""
    folder = pathlib.Path(folder).resolve() if folder else ROOT / "build" / "signoff"
    netlists, spefs = [], []
    if level == "vce_top":
        parts = [("vce_bank", bank) for bank in BANKS] + [("vce_top", ".")]
    else:
        parts = [("vce_bank", ".")]
    for name, path in parts:
        netlist, spef = folder / name / "layout" / "final.v", folder / name / "parasitics" / f"{corner}.spef"
        for needed in (netlist, spef):
            if not needed.is_file():
                raise Missing(f"no routed view {needed.relative_to(ROOT) if needed.is_relative_to(ROOT) else needed}")
        if str(netlist) not in netlists:
            netlists.append(str(netlist))
        spefs += [path, str(spef)]
    return netlists, spefs


@functools.cache
def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hashing.update(block)
    return hashing.hexdigest()


def joined_parasitics(spefs, folder):
    """One SPEF for the flat top, joined by the flat timing check's joiner.
    The file is named by a hash of its inputs and of the joiner, so corners
    with the same extraction share it and it is joined again only when one
    of them changes."""
    from flat_timing import join_parasitics

    key = hashlib.sha256(digest(str(pathlib.Path(__file__).with_name("flat_timing.py"))).encode())
    for instance, path in zip(spefs[::2], spefs[1::2]):
        key.update(f"{instance} {digest(path)}\n".encode())
    joined = folder / f"{key.hexdigest()[:16]}.spef"
    if joined.is_file():
        os.utime(joined)
        return joined, False

    # Files unused for a day go. A new one appears whole or not at all,
    # because a check that runs beside this one may be reading the name.
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.spef"):
        if time.time() - old.stat().st_mtime > 86400:
            old.unlink(missing_ok=True)
    partial = joined.with_suffix(f".{os.getpid()}.part")
    join_parasitics(spefs, partial)
    os.replace(partial, joined)
    return joined, True


def timing_session(script, level, mode, corner, netlists, spef, database, log, prefixes, lines, threads, timeout, optional=()):
    """{key: [groups, one per line]} from a check's own script in a flat
    timing session on the final views or a placed database."""
    if database and not pathlib.Path(database).is_file():
        raise Missing(f"no database {database}")

    # The flow's own switches (VCE_*) stay out, so that the SDC reads as it does at sign-off.
    environment = {key: value for key, value in os.environ.items() if not key.startswith("VCE_")}
    environment.update(SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner], CHECK_TOP=level,
                       CHECK_SDC=str(ROOT / "constraints" / f"{level}_{mode}.sdc"), CHECK_MACROS=" ".join(MACROS + ("vce_bank",)))
    if database:
        from flat_timing import bank_liberty

        bank = [bank_liberty(corner)] if level == "vce_top" else []
        environment.update(CHECK_LIBS=" ".join(libraries(corner) + bank), CHECK_DB=str(database),
                           CHECK_RC=str(ROOT / "flow" / "scripts" / "set_rc.tcl"))
        command = ["openroad", "-no_splash", "-exit", "-threads", str(threads)]
    else:
        environment.update(CHECK_LIBS=" ".join(libraries(corner)), CHECK_NETLISTS=" ".join(netlists), CHECK_SPEF=str(spef))
        command = ["sta", "-no_splash", "-no_init", "-exit", "-threads", str(threads)]
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        ran = subprocess.run(command + [str(ROOT / "signoff" / "checks" / script)],
                             cwd=ROOT, capture_output=True, text=True, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Missing(f"the timing session timed out ({mode}, {corner})")
    log.write_text(ran.stdout + ran.stderr)
    where = log.relative_to(ROOT)

    # Every line of ours must be read, and every section must be there. The
    # coverage line comes only with SPEF, since a database is timed on
    # placement estimates.
    lines = SESSION | lines
    found = {}
    for line in ran.stdout.splitlines():
        if not line.startswith(("DESIGN ", "ANNOTATION ") + prefixes):
            continue
        matches = [(key, pattern.match(line)) for key, pattern in lines.items() if pattern.match(line)]
        if not matches:
            raise Missing(f"unread line in {where}: {line[:120]}")
        key, match = matches[0]
        found.setdefault(key, []).append(match.groups())
    optional += ("annotation",) if database else ()
    missing = [key for key in lines if key not in optional and key not in found]
    if ran.returncode or missing:
        raise Missing(f"the timing session stopped ({mode}, {corner}, exit {ran.returncode}, no {', '.join(missing) or 'error'} line), log in {where}")
    lost = re.search(r"\.spef line \d+, .*", ran.stdout + ran.stderr)
    if lost:
        raise Missing(f"the parasitics do not fit the netlists ({lost[0][:120]}), log in {where}")
    return found, where


def run(level, mode, corner, netlists, spef, database, logs):
    found, where = timing_session("clock_arrivals.tcl", level, mode, corner, netlists, spef, database,
                                  logs / f"{level}_{mode}_{corner}.log", ("ARRIVAL", "REGISTERS ", "MUXES "), LINES,
                                  threads=1, timeout=1500, optional=("arrival",))
    arrivals = {}
    for kind, pin, clock, edge, *times in found.get("arrival", []):
        arrivals[(kind, pin, clock, edge)] = tuple(None if value == "---" else float(value) for value in times)
    counts = {key: tuple(int(number) for number in groups[-1]) for key, groups in found.items() if key != "arrival"}

    banks, leaf, unlinked = counts["design"]
    expected = len(BANKS) if level == "vce_top" else 0
    if (leaf if database else banks) != expected:
        raise Missing(f"{leaf if database else banks} of {expected} banks are linked in {where}")
    if unlinked:
        raise Missing(f"{unlinked} connected instances have no Liberty view, log in {where}")
    if "annotation" in counts and any(counts["annotation"]):
        unannotated, partial = counts["annotation"]
        raise Missing(f"{unannotated} loaded nets have no parasitics and {partial} have them in part ({mode}, {corner}), log in {where}")
    return Timing(arrivals, counts["registers"][0], counts["muxes"][0], where)


class Timing:
    def __init__(self, arrivals, registers, muxes, log):
        self.arrivals, self.registers, self.muxes, self.log = arrivals, registers, muxes, log

    def latencies(self, kind):
        """{(pin, clock): (early, late, inverted)}: where each clock's rising
        source edge reaches a pin, as a rise there or, past an odd number of
        inversions, as a fall."""
        found = {}
        for (entry, pin, clock, edge), (rise_early, rise_late, fall_early, fall_late) in self.arrivals.items():
            if entry != kind or edge != "^":
                continue
            if rise_late is not None:
                found[(pin, clock)] = (rise_early, rise_late, False)
            elif fall_late is not None:
                found[(pin, clock)] = (fall_early, fall_late, True)
        return found


def sessions(level, modes, corners, database=None, folder=None):
    """{(mode, corner): Timing}, with the sessions run side by side."""
    logs = CHECKS / "trial" if database or folder else CHECKS
    inputs = {}
    for corner in corners:
        netlists, spef = [], None
        if not database:
            netlists, spefs = views(level, corner, folder)
            if len(spefs) == 2:
                spef = spefs[1]
            else:
                spef, fresh = joined_parasitics(spefs, CHECKS / "parasitics")
                print(f"{corner}: {'joined' if fresh else 'reusing'} {spef.relative_to(ROOT)}", flush=True)
        inputs[corner] = (netlists, spef)

    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        running = {(mode, corner): pool.submit(run, level, mode, corner, *inputs[corner], database, logs)
                   for mode in modes for corner in corners}
        return {key: future.result() for key, future in running.items()}
