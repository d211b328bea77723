# Chain map of a stitched level: openroad -python -exit scripts/chain_map.py DB MAP.csv [--bank BANK_MAP.csv]
import argparse
import csv
import pathlib
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output", help="CSV map; a text table of the same name with .txt goes beside it")
parser.add_argument("--bank", help="chain map of the hardened bank, for a top database")
arguments = parser.parse_args()

if not pathlib.Path(arguments.database).is_file():
    sys.exit(f"chain_map: no database at {arguments.database}")
if arguments.bank and not pathlib.Path(arguments.bank).is_file():
    sys.exit(f"chain_map: no bank chain map at {arguments.bank}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
level = block.getName()
dbu = block.getDbUnitsPerMicron()

# A path that is sensitized in shift passes a unate gate with its own sense.
positive = re.compile(r"^(BUF|HB|AND|OR|AO\d|OA\d|MAJx)")
negative = re.compile(r"^(INV|NAND|NOR|AOI|OAI|MAJI)")

# The top retimes scan_in on the latest phase and scan_out on the earliest.
RETIME_IN_PHASE = "shift_bank3"
RETIME_OUT_PHASE = "shift_top"


def plain(name):
    return name.replace("\\", "")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) > 1:
        sys.exit(f"chain_map: net {net.getName()} has {len(drivers)} drivers")
    if drivers:
        return drivers[0]
    ports = list(net.getBTerms())
    if len(ports) == 1 and ports[0].getIoType() == "INPUT":
        return ports[0]
    sys.exit(f"chain_map: net {net.getName()} has no driver")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def ends_on_chain(net):
    """Whether buffers and inverters lead back from the net to a scan flop, a block pin or a port."""
    for _ in range(64):
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName().startswith("scan_in")
        inst = source.getInst()
        if is_scan_flop(inst) or inst.getMaster().isBlock():
            return True
        if not re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            return False
        net = inst.findITerm("A").getNet()
    return False


def clock_root(inst, pin="CLK"):
    """The port or cell output that clocks a pin, through buffers, inverters and clock gates."""
    net = inst.findITerm(pin).getNet()
    for _ in range(64):
        if net is None:
            return "unclocked"
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        master = cell.getMaster().getName()
        if re.match(r"^(BUF|HB|INV)", master):
            net = cell.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        else:
            return plain(cell.getName())
    return "unclocked"


def phase(root):
    """Shift phase of a partition clock mux, or the clock port itself."""
    found = re.search(r"u_mux_(\w+)\.", root)
    return f"shift_{found[1]}" if found else root


bank_chains = {}
if arguments.bank:
    with open(arguments.bank) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            bank_chains[row["scan_out"]] = row


def trace(port):
    """Walk back from a scan_out port to its scan_in port; the chain comes back in shift order."""
    chain, inversions = [], 0
    net = port.getNet()
    for _ in range(100000):
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            if not source.getName().startswith("scan_in"):
                sys.exit(f"chain_map: {port.getName()} traces back to port {source.getName()}")
            return source.getName(), chain[::-1], inversions
        inst = source.getInst()
        master = inst.getMaster()
        name = master.getName()
        if is_scan_flop(inst):
            chain.append(inst)
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif master.isBlock():
            pin = source.getMTerm().getName()
            if pin not in bank_chains:
                sys.exit(f"chain_map: {plain(inst.getName())}/{pin} is not in the bank's chain map")
            row = bank_chains[pin]
            chain.append((inst, row))
            inversions += int(row["parity"])
            net = inst.findITerm(row["scan_in"]).getNet()
        else:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            # Port buffers have one input, which is on the chain however its net is driven.
            live = inputs if len(inputs) == 1 else [iterm for iterm in inputs if ends_on_chain(iterm.getNet())]
            if len(live) != 1:
                sys.exit(f"chain_map: {port.getName()} meets {plain(inst.getName())} ({name}) with {len(live)} inputs on a chain")
            if negative.match(name):
                inversions += 1
            elif not positive.match(name):
                sys.exit(f"chain_map: {plain(inst.getName())} ({name}) is no unate gate")
            net = live[0].getNet()
        if net is None:
            sys.exit(f"chain_map: {port.getName()} ends on an unconnected pin of {plain(inst.getName())}")
    sys.exit(f"chain_map: {port.getName()} does not reach a scan_in port")


def bit(name):
    return int(re.search(r"\[(\d+)\]", name)[1])


def centre(iterm):
    box = iterm.getBBox()
    return (box.xCenter(), box.yCenter())


ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")), key=lambda b: bit(b.getName()))
if not ports:
    sys.exit("chain_map: no scan_out port")

rows, seen = [], set()
for port in ports:
    scan_in, chain, inversions = trace(port)
    if bit(scan_in) != bit(port.getName()):
        sys.exit(f"chain_map: {port.getName()} traces back to {scan_in}")
    flops = [item for item in chain if not isinstance(item, tuple)]
    segments = [item for item in chain if isinstance(item, tuple)]
    if not flops and not segments:
        sys.exit(f"chain_map: {port.getName()} runs straight to {scan_in} without a flop")
    seen.update(flops)
    length = len(flops) + sum(int(row["length"]) for _, row in segments)

    # The body's phase, with the retiming flops at the ends left out
    bank_in = bank_out = ""
    if len(segments) > 1:
        sys.exit(f"chain_map: {port.getName()} passes {len(segments)} bank chains")
    if segments:
        (bank, row), = segments
        partition = plain(bank.getName())
        body_phase = phase(clock_root(bank, "clk"))
        bank_in, bank_out = f"{partition}/{row['scan_in']}", f"{partition}/{row['scan_out']}"
    else:
        body = [flop for flop in flops if "scan_retime" not in flop.getName()]
        phases = {phase(clock_root(flop)) for flop in body}
        if len(phases) != 1:
            sys.exit(f"chain_map: {port.getName()} runs on {', '.join(sorted(phases)) or 'no flop of its own'}")
        partition = "top" if len(body) != len(flops) else level
        body_phase = phases.pop()

    # A bank's chain must run on its own bank's phase and a top chain on the top's.
    if partition != level:
        expected = "shift_top" if partition == "top" else f"shift_{partition.removeprefix('u_')}"
        if body_phase != expected:
            sys.exit(f"chain_map: {port.getName()} runs through {partition} on {body_phase}, not {expected}")
    in_phase, out_phase = (phase(clock_root(flops[0])), phase(clock_root(flops[-1]))) if flops else ("", "")
    if partition != level and (in_phase, out_phase) != (RETIME_IN_PHASE, RETIME_OUT_PHASE):
        sys.exit(f"chain_map: {port.getName()} is retimed on {in_phase} and {out_phase}, "
                 f"not on {RETIME_IN_PHASE} and {RETIME_OUT_PHASE}")

    # Placement distance along the chain, entering and leaving a bank at its pins
    wire, previous = 0, None
    for item in chain:
        if isinstance(item, tuple):
            bank, row = item
            entry, leave = centre(bank.findITerm(row["scan_in"])), centre(bank.findITerm(row["scan_out"]))
        else:
            entry = leave = item.getLocation()
        if previous is not None:
            wire += abs(entry[0] - previous[0]) + abs(entry[1] - previous[1])
        previous = leave
    wire /= dbu
    first = plain(flops[0].getName()) if flops else bank_in
    last = plain(flops[-1].getName()) if flops else bank_out
    rows.append({"chain": bit(port.getName()), "level": level, "partition": partition, "phase": body_phase,
                 "scan_in": scan_in, "scan_out": port.getName(), "length": length, "parity": inversions % 2,
                 "bank_scan_in": bank_in, "bank_scan_out": bank_out, "in_phase": in_phase, "out_phase": out_phase,
                 "first": first, "last": last, "hop_um": f"{wire:.0f}"})

scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
missing = [plain(inst.getName()) for inst in scan_flops if inst not in seen]
header = f"Generated by scripts/chain_map.py from {arguments.database} ({level}); do not edit"
count = (f"scan flops {len(scan_flops)}, on chains {len(seen)}, off chains {len(missing)}"
         + (f" ({', '.join(missing[:4])})" if missing else ""))

output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
with output.open("w", newline="") as stream:
    stream.write(f"# {header}\n# {count}\n")
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

# Text table
lengths = [row["length"] for row in rows]
banks = {row["partition"] for row in rows if row["bank_scan_in"]}
bank_flops = sum(int(row["length"]) for row in bank_chains.values()) if banks else 0
columns = ["chain", "partition", "phase", "scan_in", "scan_out", "length", "bank_scan_in", "bank_scan_out"]
titles = ["Chain", "Partition", "Phase", "Scan in", "Scan out", "Length", "Bank scan in", "Bank scan out"]
if not banks:
    columns, titles = columns[:6], titles[:6]
widths = [max(len(title), *(len(str(row[column])) for row in rows)) for column, title in zip(columns, titles)]
table = [f"# {header}", "", "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(),
         "  ".join("-" * width for width in widths)]
table += ["  ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)).rstrip() for row in rows]
retimed = " with their retiming bits" if banks or any(row["partition"] == "top" for row in rows) else ""
table += ["", f"{len(rows)} chains of {min(lengths)} to {max(lengths)} bits{retimed}; {count}"
          + (f"; {len(banks)} banks of {bank_flops} scan flops each" if banks else "") + "."]
output.with_suffix(".txt").write_text("\n".join(table) + "\n")

print(f"chain_map: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} scan flops off the chains, in {output}")
