# Chain lengths and balance from the chain maps: python3 signoff/checks/scan_chains.py MAP.csv ...
import csv
import sys

NAME = "scan_chains"
LONGEST = 800
SPREAD = 10.0


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {words}")
    sys.exit(0 if good else 1)


chains, problems = [], []
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError:
        result(False, f"no chain map at {path}")
    notes = [line for line in lines if line.startswith("#")]
    if not any(line.startswith("# scan flops") for line in notes):
        result(False, f"{path} has no flop count")
    for note in notes:
        if note.startswith("# scan flops") and not note.split(",")[2].strip().startswith("off chains 0"):
            problems.append(f"{path}: {note[2:]}")
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows:
        result(False, f"{path} lists no chain")
    for row in rows:
        try:
            length = int(row["length"])
            parity = int(row["parity"])
        except (KeyError, TypeError, ValueError):
            result(False, f"{path}: unreadable row {row}")
        if parity not in (0, 1) or not row.get("phase") or not row.get("first") or not row.get("last"):
            result(False, f"{path}: incomplete row for chain {row.get('chain')}")
        if "sync.stage1" in row["last"]:
            problems.append(f"chain {row['chain']} ends on {row['last']}")
        chains.append((length, f"{row['partition']} {row['scan_out']}"))

if not chains:
    result(False, "no chain map given")
longest, longest_name = max(chains)
shortest, shortest_name = min(chains)
spread = 100.0 * (longest - shortest) / shortest
if longest > LONGEST:
    problems.append(f"{longest_name} has {longest} flops, over {LONGEST}")
if spread > SPREAD:
    problems.append(f"{shortest_name} ({shortest}) and {longest_name} ({longest}) differ by {spread:.1f}%, over {SPREAD:g}%")
result(not problems, f"{len(chains)} chains of {shortest} to {longest} flops ({spread:.1f}% apart)"
       + (f"; {'; '.join(problems)}" if problems else ""))
