# Clock arrivals from an OpenSTA session on the final views, shared by the clock checks
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"^ARRIVAL (register|mux) (\S+) \((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)")


class Missing(Exception):
    pass


def libraries(corner):
    found = sorted(str(path) for path in LIBERTY.glob(f"asap7sc7p5t_*_{corner}_nldm_*") if "FAKE" not in path.name and "SRAM" not in path.name)
    macros = [str(LIBERTY / f"{name}.lib") for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
    if not found or not all(pathlib.Path(path).is_file() for path in macros):
        raise Missing(f"no {corner} Liberty under {LIBERTY}")
    return found + macros


def views(level, corner):
    """Final netlists and SPEF of a level, as signoff leaves them; the top reads its banks' too."""
    netlists, spefs = [], []
    if level == "vce_top":
        parts = [("vce_bank", f"u_bank{index}") for index in range(4)] + [("vce_top", ".")]
    else:
        parts = [("vce_bank", ".")]
    for name, path in parts:
        out = ROOT / "build" / "signoff" / name
        netlist, spef = out / "layout" / "final.v", out / "parasitics" / f"{corner}.spef"
        for needed in (netlist, spef):
            if not needed.is_file():
                raise Missing(f"no routed view {needed.relative_to(ROOT)}")
        if str(netlist) not in netlists:
            netlists.append(str(netlist))
        spefs += [path, str(spef)]
    return netlists, spefs


def session(level, mode, corner, database=None):
    """Arrivals at register clock pins and clock mux outputs: {(kind, pin, clock, edge): (rise_min, rise_max)} in ps."""
    environment = dict(os.environ, CHECK_LIBS=" ".join(libraries(corner)), CHECK_MODE=mode, CHECK_TOP=level,
                       CHECK_SDC=str(ROOT / "constraints" / f"{level}_{mode}.sdc"))
    if database:
        if not pathlib.Path(database).is_file():
            raise Missing(f"no database {database}")
        environment.update(CHECK_DB=str(database), CHECK_RC=str(ROOT / "flow" / "scripts" / "set_rc.tcl"))
    else:
        netlists, spefs = views(level, corner)
        environment.update(CHECK_NETLISTS=" ".join(netlists), CHECK_SPEF=" ".join(spefs))
    ran = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", str(ROOT / "signoff" / "checks" / "clock_arrivals.tcl")],
                         capture_output=True, text=True, env=environment, timeout=3600)
    log = ROOT / "build" / "checks" / "clocks" / f"{level}_{mode}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode or "ARRIVALS DONE" not in ran.stdout:
        raise Missing(f"the timing session stopped ({mode}, {corner}), log in {log.relative_to(ROOT)}")
    arrivals = {}
    for line in ran.stdout.splitlines():
        if not line.startswith("ARRIVAL "):
            continue
        found = LINE.match(line)
        if found is None:
            raise Missing(f"unread line in {log.relative_to(ROOT)}: {line[:120]}")
        kind, pin, clock, edge, rise_min, rise_max = found.groups()[:6]
        if rise_min != "---":
            arrivals[(kind, pin, clock, edge)] = (float(rise_min), float(rise_max))
    return arrivals
