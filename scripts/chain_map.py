# Chain map of a stitched level: openroad -python -exit scripts/chain_map.py DB MAP.csv [--bank BANK_MAP.csv]
import argparse
import csv
import pathlib
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--bank", help="chain map of the hardened bank, for a top database")
arguments = parser.parse_args()

if not pathlib.Path(arguments.database).is_file():
    sys.exit(f"chain_map: no database at {arguments.database}")
if arguments.bank and not pathlib.Path(arguments.bank).is_file():
    sys.exit(f"chain_map: no bank chain map at {arguments.bank}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# A path that is sensitized in shift passes a unate gate with its own sense.
positive = re.compile(r"^(BUF|HB|AND|OR|AO\d|OA\d|MAJx)")
negative = re.compile(r"^(INV|NAND|NOR|AOI|OAI|MAJI)")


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
    """Walk back from a scan_out port to its scan_in port."""
    flops, segments, inversions = [], [], 0
    net = port.getNet()
    for _ in range(100000):
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            if not source.getName().startswith("scan_in"):
                sys.exit(f"chain_map: {port.getName()} traces back to port {source.getName()}")
            return source.getName(), flops[::-1], segments[::-1], inversions
        inst = source.getInst()
        master = inst.getMaster()
        name = master.getName()
        if is_scan_flop(inst):
            flops.append(inst)
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif master.isBlock():
            pin = source.getMTerm().getName()
            if pin not in bank_chains:
                sys.exit(f"chain_map: {plain(inst.getName())}/{pin} is not in the bank's chain map")
            row = bank_chains[pin]
            segments.append((inst, row))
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


ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")), key=lambda b: bit(b.getName()))
if not ports:
    sys.exit("chain_map: no scan_out port")

rows, seen = [], set()
for port in ports:
    scan_in, flops, segments, inversions = trace(port)
    if bit(scan_in) != bit(port.getName()):
        sys.exit(f"chain_map: {port.getName()} traces back to {scan_in}")
    seen.update(flops)
    length = len(flops) + sum(int(row["length"]) for _, row in segments)

    # The body's phase, with the retiming flops at the ends left out
    if segments:
        (bank, row), = segments
        partition = plain(bank.getName())
        body_phase = phase(clock_root(bank, "clk"))
        first, last = plain(flops[0].getName()), plain(flops[-1].getName())
    else:
        body = [flop for flop in flops if "scan_retime" not in flop.getName()]
        phases = {phase(clock_root(flop)) for flop in body}
        if len(phases) != 1:
            sys.exit(f"chain_map: {port.getName()} runs on {', '.join(sorted(phases))}")
        partition = "top" if len(body) != len(flops) else block.getName()
        body_phase = phases.pop()
        first, last = plain(flops[0].getName()), plain(flops[-1].getName())
    wire = 0.0
    for previous, current in zip(flops, flops[1:]):
        a, b = previous.getLocation(), current.getLocation()
        wire += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
    rows.append({"chain": bit(port.getName()), "partition": partition, "phase": body_phase,
                 "scan_in": scan_in, "scan_out": port.getName(), "length": length, "parity": inversions % 2,
                 "first": first, "last": last, "hop_um": f"{wire:.0f}"})

scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
missing = [plain(inst.getName()) for inst in scan_flops if inst not in seen]

output = pathlib.Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
with output.open("w", newline="") as stream:
    stream.write(f"# Generated by scripts/chain_map.py from {block.getName()}; do not edit\n")
    stream.write(f"# scan flops {len(scan_flops)}, on chains {len(seen)}, off chains {len(missing)}"
                 + (f" ({', '.join(missing[:4])})" if missing else "") + "\n")
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

lengths = [row["length"] for row in rows]
print(f"chain_map: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, {len(missing)} scan flops off the chains, in {output}")
