# Shift-mode power and static drop of bank 0: python3 signoff/checks/shift_power.py [--vcd FILE] [--limits FILE]
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

from cell_models import cell_models, physical_stubs

NAME = "shift_power"
ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "checks" / "shift_power"
SCOPE = ["shift_power_tb", "bench", "dut", "u_bank0"]
MACRO_MW = 0.1


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {words}", flush=True)
    sys.exit(0 if good else 1)


def run(command, timeout, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        result(False, f"{pathlib.Path(command[0]).name} timed out after {timeout} s")
    except OSError as error:
        result(False, f"cannot start {command[0]}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--vcd", type=pathlib.Path, help="activity of u_bank0 from an earlier run, instead of simulating")
parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"), help="window of --vcd")
parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff" / "vce_bank.limits.toml")
arguments = parser.parse_args()
if arguments.vcd and not arguments.window:
    result(False, "--vcd needs --window")

# Inputs
# The bank's final database is the one that its sign-off configuration names.
try:
    database = ROOT / tomllib.loads((ROOT / "signoff" / "vce_bank.toml").read_text())["files"]["odb"]
except (KeyError, tomllib.TOMLDecodeError) as error:
    result(False, f"no files.odb in signoff/vce_bank.toml: {error}")
RESULTS = database.parent
netlist = RESULTS / "6_final.v"
spef = RESULTS / "6_final.spef"
sdc = ROOT / "constraints" / "vce_bank_shift.sdc"
script = ROOT / "signoff" / "checks" / "shift_power.tcl"
wrapper = ROOT / "signoff" / "checks" / "shift_power_tb.sv"
for path in (database, netlist, spef, sdc, script, wrapper, arguments.limits, arguments.vcd):
    if path is not None and not path.is_file():
        result(False, f"missing {path}")
try:
    limit = float(tomllib.loads(arguments.limits.read_text())["limits"]["ir_drop_pct"])
except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    result(False, f"no limits.ir_drop_pct in {arguments.limits}: {error}")
WORK.mkdir(parents=True, exist_ok=True)

# Typical corner of the bank's flow
printed = run(["make", "-s", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
               f"DESIGN_CONFIG={ROOT / 'flow' / 'vce_bank' / 'config.mk'}",
               "print-TC_NLDM_LIB_FILES", "print-ADDITIONAL_LIBS", "print-TC_VOLTAGE"], 300)
settings = dict(re.findall(r"^(\w+): ?(.*)$", printed.stdout, re.M))
if printed.returncode or set(settings) != {"TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS", "TC_VOLTAGE"}:
    result(False, f"make could not print the typical corner: {(printed.stderr or printed.stdout).strip()[-300:]}")
libraries = settings["TC_NLDM_LIB_FILES"].split() + settings["ADDITIONAL_LIBS"].split()
supply = float(settings["TC_VOLTAGE"])
for path in map(pathlib.Path, libraries):
    if not path.is_file():
        result(False, f"missing {path}")
if not any("fakeregfile_128x64" in path for path in libraries) or not any("fakeregfile_32x46" in path for path in libraries):
    result(False, "the typical corner lacks a Liberty file of an SRAM macro")

# Shift run on the bank's final netlist
# Every bank takes the final netlist, since the top's RTL names one bank
# module, and only u_bank0 is dumped. Only scan_clk's run is dumped, and
# the bench's window is cut from it below.
if arguments.vcd:
    activity = arguments.vcd
    window = tuple(arguments.window)
    source = f"given VCD {activity}"
else:
    design = json.loads((ROOT / "designs" / "vce_top.json").read_text())
    period = design["clocks"][0]["period_ns"]
    try:
        cells = cell_models(WORK / "cells")
    except RuntimeError as error:
        result(False, str(error))
    stubs = physical_stubs(WORK, [netlist])
    trace = WORK / "trace.vlt"
    trace.write_text("`verilator_config\n"
                     "tracing_off -scope \"*\"\n"
                     f"tracing_on -scope \"{'.'.join(SCOPE)}*\"\n")
    sources = [cells, stubs, *sorted((ROOT / "rtl" / "models").glob("*.sv")), netlist,
               *[ROOT / name for name in design["files"] if name != "rtl/vce_bank.sv"],
               *[ROOT / name for name in design["bench"]["files"]], wrapper]
    includes = [ROOT / name for name in design["bench"]["inc"]]
    headers = sorted(path for folder in includes for path in folder.glob("*.svh"))
    objects = WORK / "obj"
    binary = objects / "Vshift_power_tb"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "2", "--top-module", "shift_power_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(objects), *[f"-I{folder}" for folder in includes], str(trace), *map(str, sources)]

    # The build takes tens of minutes, so it is kept while its sources stay the same.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [trace, *sources, *headers]:
        digest.update(path.read_bytes())
    stamp = objects / "sources.sha256"
    if not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()):
        stamp.unlink(missing_ok=True)
        built = run(command, 7200, cwd=ROOT)
        (WORK / "build.log").write_text(built.stdout + built.stderr)
        if built.returncode or not binary.is_file():
            errors = [line for line in built.stderr.splitlines() if "%Error" in line]
            result(False, f"verilator failed: {' | '.join(errors[:3]) or built.stderr.strip()[-300:]}")
        stamp.write_text(digest.hexdigest())

    activity = WORK / "bank0_shift.vcd"
    activity.unlink(missing_ok=True)
    ran = run([str(binary), "+test=shift", f"+period_ns={period}", f"+dump={activity}",
               "+verilator+rand+reset+2", "+verilator+seed+7"], 900, cwd=ROOT)
    (WORK / "shift.log").write_text(ran.stdout + ran.stderr)
    figures = dict(re.findall(r"^FIGURE (shift_start_ns|shift_end_ns) ([\d.]+)$", ran.stdout, re.M))
    lines = ran.stdout.splitlines()
    if ran.returncode or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        result(False, f"the shift run did not pass (exit {ran.returncode}), log in {WORK / 'shift.log'}")
    if len(figures) != 2:
        result(False, f"the shift run printed no window, log in {WORK / 'shift.log'}")
    if not activity.is_file():
        result(False, f"the shift run wrote no {activity}")
    window = (float(figures["shift_start_ns"]), float(figures["shift_end_ns"]))
    source = "shift run on the final netlist"
if not window[0] < window[1]:
    result(False, f"empty window {window[0]} .. {window[1]} ns")

# Pins of every instance, from the flat netlist
# The simulation dumps nets, while read_vcd annotates only instance pins
# and ports, so the dump is rewritten with a scope per instance whose pins
# share the codes of their nets.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
text = netlist.read_text()
start = re.search(r"^module\s+vce_bank\b", text, re.M)
if start is None:
    result(False, f"no module vce_bank in {netlist}")
statements = text[start.end():text.index("endmodule", start.end())].split(";")[1:]
ports = []
instances = []
for statement in statements:
    statement = statement.strip()
    declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
    if declared:
        name = declared.group(4)
        if declared.group(2) is None:
            ports.append(name)
        else:
            high, low = int(declared.group(2)), int(declared.group(3))
            step = 1 if high >= low else -1
            ports.extend(f"{name}[{index}]" for index in range(high, low - step, -step))
        continue
    if not statement or statement.startswith("wire "):
        continue
    instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if instance is None:
        result(False, f"unparsed netlist statement: {statement[:120]}")
    pins = []
    for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)):
        nets = TOKEN.findall(expression)
        if not nets:
            result(False, f"unparsed connection .{pin}({expression}) of {instance.group(2)}")
        if len(nets) == 1 and not expression.strip().startswith("{"):
            pins.append((pin, nets[0]))
        else:
            pins.extend((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
    instances.append((instance.group(2).lstrip("\\"), pins))
if not ports or not instances:
    result(False, f"no ports or instances in {netlist}")


def source_of(net, variables):
    """The dumped variable and bit position that carry a netlist net, or None."""
    if net.startswith("\\"):
        return variables.get((net[1:], None))
    found = variables.get((net, None))
    bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if found is None and bit:
        found = variables.get((bit.group(1), int(bit.group(2))))
    return found


# Dumped variables of u_bank0
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
header = []
with activity.open() as stream:
    for line in stream:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        result(False, f"{activity} has no $enddefinitions")
    words = " ".join(header).split()
    scale = None
    if "$timescale" in words:
        stated = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[words.index("$timescale") + 1:words.index("$end", words.index("$timescale"))]))
        if stated:
            scale = int(stated.group(1)) * units[stated.group(2)]
    if scale is None:
        result(False, f"{activity} has no timescale that can be read")

    variables = {}
    scope = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "$scope":
            scope.append(words[position + 2])
            position += 4
        elif word == "$upscope":
            scope.pop()
            position += 2
        elif word == "$var":
            end = words.index("$end", position)
            width, code, name = int(words[position + 2]), words[position + 3], words[position + 4]
            if scope == SCOPE:
                if width == 1 and end == position + 5:
                    variables[(name, None)] = (code, None, 1)
                else:
                    bounds = re.fullmatch(r"\[(\d+):(\d+)\]", words[position + 5]) if end == position + 6 else None
                    if bounds is None:
                        result(False, f"unparsed variable in {activity}: {' '.join(words[position:end + 1])}")
                    high, low = int(bounds.group(1)), int(bounds.group(2))
                    for index in range(min(high, low), max(high, low) + 1):
                        variables[(name, index)] = (code, abs(high - index), width)
            position = end + 1
        else:
            position += 1
    if not variables:
        result(False, f"{activity} has no variables in scope {'.'.join(SCOPE)}")

    # New codes, one for each dumped bit that a pin or port uses
    codes = {}
    missing = set()

    def code_of(net):
        found = source_of(net, variables)
        if found is None:
            missing.add(net)
            return None
        if found not in codes:
            number = len(codes)
            code = ""
            while True:
                code += chr(33 + number % 94)
                number //= 94
                if not number:
                    break
            codes[found] = code
        return codes[found]

    lines = ["$timescale 1ps $end\n", *[f"$scope module {name} $end\n" for name in SCOPE]]
    for port in ports:
        code = code_of(port)
        if code is not None:
            lines.append(f"$var wire 1 {code} {port} $end\n")
    pins_total = len(ports)
    for instance, pins in instances:
        lines.append(f"$scope module {instance} $end\n")
        for pin, net in pins:
            pins_total += 1
            code = code_of(net)
            if code is not None:
                lines.append(f"$var wire 1 {code} {pin} $end\n")
        lines.append("$upscope $end\n")
    lines.extend(["$upscope $end\n"] * len(SCOPE) + ["$enddefinitions $end\n"])

    # Values over the window, in ps from its start
    # A change at the window's first instant still counts as the start state.
    first, last = (round(edge / scale) for edge in window)
    watched = {}
    for (code, bit, width), new_code in codes.items():
        watched.setdefault(code, []).append((bit, width, new_code))
    state = {new_code: "x" for new_code in codes.values()}
    clock = codes.get(source_of("clk", variables))
    clock_edges = 0
    now = 0
    started = False
    ended = False
    with (WORK / "bank0_pins.vcd").open("w") as output:
        output.writelines(lines)
        for line in stream:
            if line.startswith("#"):
                now = int(line[1:])
                if now > last:
                    ended = True
                    break
                if now > first and not started:
                    output.write("#0\n$dumpvars\n")
                    output.writelines(f"{value}{code}\n" for code, value in state.items())
                    output.write("$end\n")
                    started = True
                if started:
                    output.write(f"#{round((now - first) * scale * 1000)}\n")
                continue
            if line[0] in "01xzXZ" and len(line.split()) == 1:
                code, values = line[1:].strip(), line[0].lower()
            elif line[0] in "bB" and len(line.split()) == 2:
                values, code = line[1:].split()
                values = values.lower()
            elif line.startswith("$") or not line.strip():
                continue
            else:
                result(False, f"unparsed line in {activity}: {line.strip()[:80]}")
            for bit, width, new_code in watched.get(code, ()):
                if len(values) < width:
                    values = (values[0] if values[0] in "xz" else "0") * (width - len(values)) + values
                value = values[bit] if bit is not None else values[-1]
                if value != state[new_code]:
                    if started:
                        output.write(f"{value}{new_code}\n")
                        if new_code == clock:
                            clock_edges += 1
                    state[new_code] = value
        output.write(f"#{round((last - first) * scale * 1000)}\n")
if not started or not ended:
    result(False, f"{activity} does not cover the window {window[0]} .. {window[1]} ns")
if clock is None:
    result(False, f"no clk in {activity}")

# The bank's clock must run at the shift constraint's period.
period_ps = re.search(r"^set period (\d+)", sdc.read_text(), re.M)
if period_ps is None:
    result(False, f"no period in {sdc}")
expected = 2 * (window[1] - window[0]) * 1000 / int(period_ps.group(1))
if abs(clock_edges - expected) > 2:
    result(False, f"clk has {clock_edges} edges in the window, {expected:.0f} at {int(period_ps.group(1)) / 1000} ns")

# Power and drop in OpenROAD
environment = dict(os.environ, SHIFT_LIBS=" ".join(libraries), SHIFT_DB=str(database), SHIFT_SPEF=str(spef),
                   SHIFT_SDC=str(sdc), SHIFT_SCOPE="/".join(SCOPE), SHIFT_VCD=str(WORK / "bank0_pins.vcd"),
                   SHIFT_MACRO_MW=str(MACRO_MW), SHIFT_SUPPLY=str(supply), SHIFT_WORK=str(WORK))
for net in ("VDD", "VSS"):
    (WORK / f"{net}.voltage.csv").unlink(missing_ok=True)
session = run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", str(script)], 3600, env=environment)
log = session.stdout + session.stderr
(WORK / "openroad.log").write_text(log)
if session.returncode or "SHIFT DONE" not in session.stdout:
    errors = [line for line in log.splitlines() if "ERROR" in line or line.startswith("Error")]
    result(False, f"openroad failed (exit {session.returncode}): {' | '.join(errors[:3]) or log.strip()[-300:]}")

# Pins with activity
counted = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+ +\d+\n)+)", log, re.M)
if counted is None:
    result(False, f"no activity annotation in {WORK / 'openroad.log'}")
kinds = {kind: int(count) for kind, count in re.findall(r"^(\w+) +(\d+)$", counted.group(1), re.M)}
if "vcd" not in kinds:
    result(False, "read_vcd annotated no pin")
share = 100 * kinds["vcd"] / sum(kinds.values())

# Power, with the macros at their budget
NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
groups = {}
for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
    row = re.search(rf"^{group} +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} ", log, re.M)
    if row is None:
        result(False, f"no {group} row in report_power")
    groups[group] = [float(value) * 1e3 for value in row.groups()]
macros = re.search(r"^MACROS (\d+)$", log, re.M)
if macros is None or int(macros.group(1)) == 0:
    result(False, "no SRAM macro found in the database")
macro_mw = MACRO_MW * int(macros.group(1))
cells_mw = groups["Total"][3] - groups["Macro"][3]
power_mw = cells_mw + macro_mw

# Feed points and drop per rail
drops = {}
for net in ("VDD", "VSS"):
    feed = re.search(rf"^FEED {net} (\w+) wires (\d+) pinned (\d+)$", log, re.M)
    if feed is None or feed.group(2) == "0" or feed.group(2) != feed.group(3):
        result(False, f"{net} is not fed at its own pins alone: {feed.group(0) if feed else 'no FEED line'}")
    report = re.search(rf"^Net +: {net}\n(?:.*\n)*?Total power +: {NUMBER} W\n(?:.*\n)*?Worstcase IR drop: {NUMBER} V\n"
                       rf"Percentage drop +: ([\d.]+) %", log, re.M)
    if report is None:
        result(False, f"no IR report of {net} in {WORK / 'openroad.log'}")
    solved_mw = float(report.group(1)) * 1e3
    if abs(solved_mw - power_mw) > 0.01 * power_mw:
        result(False, f"the {net} solve saw {solved_mw:.3f} mW, the power report {power_mw:.3f} mW")

    # Place of the worst drop, from the voltage of every instance's supply pin
    voltages = WORK / f"{net}.voltage.csv"
    if not voltages.is_file():
        result(False, f"missing {voltages}")
    rows = voltages.read_text().splitlines()
    if not rows or rows[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        result(False, f"unexpected header in {voltages}")
    worst = None
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 6:
            result(False, f"unparsed line in {voltages}: {row}")
        drop = supply - float(fields[5]) if net == "VDD" else float(fields[5])
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0], fields[2], float(fields[3]), float(fields[4]))
    drops[net] = (100 * float(report.group(2)) / supply, float(report.group(2)) * 1e3, worst, feed.group(1))

# Figures
print(f"source: {source}; window {window[0]:.3f} .. {window[1]:.3f} ns ({window[1] - window[0]:.3f} ns), "
      f"clk {clock_edges} edges")
print(f"activity: {kinds['vcd']} of {sum(kinds.values())} pins from the VCD ({share:.1f}%), "
      f"{len(missing)} netlist nets not in the dump")
print(f"power: {power_mw:.3f} mW at TT {supply} V = cells {cells_mw:.3f} + macros {macro_mw:.3f} "
      f"({macros.group(1)} x {MACRO_MW} mW, in place of Liberty's {groups['Macro'][3]:.3f})")
print(f"  cells: internal {groups['Total'][0] - groups['Macro'][0]:.3f}, switching {groups['Total'][1] - groups['Macro'][1]:.3f}, "
      f"leakage {groups['Total'][2] - groups['Macro'][2]:.3f}; sequential {groups['Sequential'][3]:.3f}, "
      f"combinational {groups['Combinational'][3]:.3f}, clock {groups['Clock'][3]:.3f} mW")
for net, (percent, millivolts, worst, layer) in drops.items():
    print(f"drop {net}: {percent:.3f}% ({millivolts:.3f} mV) against {limit}%, fed at its {layer} pins, "
          f"worst cell pin at {worst[1]} ({worst[3]:.2f}, {worst[4]:.2f}) um")
over = [net for net, figures in drops.items() if figures[0] > limit]
words = ", ".join(f"{net} {figures[0]:.3f}%" for net, figures in drops.items())
result(not over, f"vce_bank shift {power_mw:.2f} mW, drop {words} against {limit}%"
       + (f"; over the limit: {' '.join(over)}" if over else ""))
