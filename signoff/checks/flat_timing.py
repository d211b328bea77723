# Flat setup and hold through the banks: python3 signoff/checks/flat_timing.py [--typical] [--views FOLDER | --db PLACED.odb]
import argparse
import pathlib
import re
import sys
import tomllib

from arrivals import BANKS, ROLES, ROOT, Missing, timing_session, views

NAME = "flat_timing"
MODES = ("func", "shift")
JUDGED = ("SS", "FF")
OFFSET = 1000000
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[+-]?\d+)?)"
LINES = {
    "gates": re.compile(r"FLAT gates (\d+) held (\d+)$"),
    "registers": re.compile(r"FLAT registers (\d+) clocked (\d+)$"),
    "endpoints": re.compile(r"FLAT endpoints (\d+)$"),
    "setup": re.compile(rf"FLAT setup wns {NUMBER} tns {NUMBER} violators (\d+)$"),
    "hold": re.compile(rf"FLAT hold wns {NUMBER} tns {NUMBER} violators (\d+)$"),
    "setup paths": re.compile(r"FLAT paths setup (\d+)$"),
    "hold paths": re.compile(r"FLAT paths hold (\d+)$"),
    "done": re.compile(r"FLAT DONE$"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--typical", action="store_true", help="also time the typical corner, which is reported and not judged")
trial = parser.add_mutually_exclusive_group()
trial.add_argument("--views", help="a trial: level folders laid out as build/signoff is (NAME/layout/final.v, NAME/parasitics/CORNER.spef)")
trial.add_argument("--db", help="a trial: a placed top database on placement estimates, with the banks timed by their Liberty")
if __name__ == "__main__":
    arguments = parser.parse_args()

    if arguments.views:
        LOGS = ROOT / "build" / "checks" / "flat" / "trial"
        LABEL = f"trial on the views under {arguments.views}, not the sign-off views; "
    elif arguments.db:
        LOGS = ROOT / "build" / "checks" / "flat" / "trial"
        LABEL = f"trial on placement estimates of {arguments.db} with the banks as Liberty views, so not flat; "
    else:
        LOGS = ROOT / "build" / "checks" / "flat"
        LABEL = ""


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}: {LABEL}{words}")
    sys.exit(0 if good else 1)


def trial_views(corner):
    folder = pathlib.Path(arguments.views)
    netlists, spefs = [], []
    for name, path in [("vce_bank", bank) for bank in BANKS] + [("vce_top", ".")]:
        netlist, spef = folder / name / "layout" / "final.v", folder / name / "parasitics" / f"{corner}.spef"
        for needed in (netlist, spef):
            if not needed.is_file():
                raise Missing(f"no view {needed}")
        if str(netlist) not in netlists:
            netlists.append(str(netlist))
        spefs += [path, str(spef)]
    return netlists, spefs


def bank_liberty(corner):
    configuration = tomllib.loads((ROOT / "signoff" / "vce_top.toml").read_text())
    macro = next((entry for entry in configuration.get("macro", []) if entry.get("name") == "vce_bank"), None)
    if macro is None or ROLES[corner] not in macro.get("lib", {}):
        raise Missing(f"no {ROLES[corner]} Liberty of vce_bank in signoff/vce_top.toml")
    # Paths may name the configuration's variables ($bank_views), at their defaults
    path = macro["lib"][ROLES[corner]]
    for name, value in configuration.get("vars", {}).items():
        path = path.replace(f"${name}", str(value))
    path = ROOT / path
    if not path.is_file():
        raise Missing(f"no bank Liberty {path.relative_to(ROOT)}")
    return str(path)


# SPEF reading
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}
SAME = ("*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class Net:
    def __init__(self, name, total):
        self.name, self.total = name, float(total)
        self.connections, self.caps, self.resistors = [], [], []


class Parasitics:
    def __init__(self, path):
        self.path, self.header, self.ports, self.nets = path, {}, [], {}
        names, section, net = {}, "header", None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword in HEADER and section == "header":
                self.header[keyword] = " ".join(words[1:])
            elif keyword in ("*NAME_MAP", "*PORTS") and net is None:
                section = keyword
            elif keyword == "*D_NET":
                net = Net(self.unmapped(words[1], names), words[2])
                self.nets[net.name] = net
                section = None
            elif net is not None and keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END" and net is not None:
                net, section = None, "between"
            elif section == "*NAME_MAP":
                names[keyword] = words[1]
            elif section == "*PORTS":
                self.ports.append(" ".join([self.unmapped(keyword, names)] + words[1:]))
            elif section == "*CONN" and keyword in ("*I", "*P"):
                net.connections.append([keyword, self.unmapped(words[1], names)] + words[2:])
            elif section == "*CAP" and len(words) in (3, 4):
                net.caps.append([self.unmapped(word, names) for word in words[1:-1]] + [words[-1]])
            elif section == "*RES" and len(words) == 4:
                net.resistors.append([self.unmapped(word, names) for word in words[1:3]] + [words[3]])
            else:
                raise Missing(f"unread SPEF line {path}:{number}: {line.strip()[:80]}")
        if net is not None or not self.nets:
            raise Missing(f"SPEF {path} ends inside a net or holds none")
        self.delimiter = self.header.get("*DELIMITER", ":")
        self.divider = self.header.get("*DIVIDER", "/")

    @staticmethod
    def unmapped(word, names):
        if not word.startswith("*"):
            return word
        index, _, rest = word.partition(":")
        if index not in names:
            raise Missing(f"SPEF name {word} is not in the name map")
        return names[index] + (":" + rest if rest else "")


def node_parts(node, delimiter):
    """(owner, suffix) of an instance pin or subnode, (None, node) of a port."""
    at = node.rfind(delimiter)
    while at > 0 and node[at - 1] == "\\":
        at = node.rfind(delimiter, 0, at - 1)
    if at <= 0:
        return None, node
    return node[:at], node[at + 1:]


def join_parasitics(spefs, out):
    """One SPEF for the flat design, in which each net that crosses a bank's
    edge is one net from its driver to every load on either side."""
    pairs = list(zip(spefs[::2], spefs[1::2]))
    read = {}
    for _, path in pairs:
        if path not in read:
            read[path] = Parasitics(path)
    top = read[next(path for instance, path in pairs if instance == ".")]
    banks = {instance: read[path] for instance, path in pairs if instance != "."}
    for parasitics in read.values():
        for key in SAME:
            if parasitics.header.get(key) != top.header.get(key):
                raise Missing(f"{key} of {parasitics.path} differs from {top.path}")
    delimiter = top.delimiter
    divider = "|" if any(parasitics.divider == "|" for parasitics in read.values()) else "/"

    # Nets joined at the banks' pins
    parent = {}

    def root(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    port_nets = {}
    for instance, parasitics in banks.items():
        for net in parasitics.nets.values():
            for connection in net.connections:
                if connection[0] == "*P":
                    port_nets[(instance, connection[1])] = net.name
    for net in top.nets.values():
        for connection in net.connections:
            owner, pin = node_parts(connection[1], delimiter)
            if connection[0] == "*I" and owner in banks:
                inner = port_nets.get((owner, pin))
                if inner is not None:
                    parent[root((owner, inner))] = root((".", net.name))
    groups = {}
    for key in list(parent):
        groups.setdefault(root(key), []).append(key)

    def full(instance, name):
        return name if instance == "." else f"{instance}{divider}{name}"

    # The timer keeps a joined net's parasitics under its top-level name. A
    # net that passes through a bank joins two top-level nets, and the
    # timer would pick one of them, so it is refused.
    joined = {}
    for members in groups.values():
        members.sort(key=lambda key: (key[0] != ".", key))
        upper = [name for instance, name in members if instance == "."]
        if len(upper) != 1:
            raise Missing(f"a net passes through a bank and joins {', '.join(upper)}")
        for index, key in enumerate(members):
            joined[key] = (upper[0], index * OFFSET)

    def renamed(instance, node):
        owner, suffix = node_parts(node, delimiter)
        parasitics = top if instance == "." else banks[instance]
        if owner is None:
            return node if instance == "." else f"{instance}{delimiter}{node}"
        if owner in parasitics.nets and suffix.isdigit():
            if int(suffix) >= OFFSET:
                raise Missing(f"subnode {node} in {parasitics.path} is numbered beyond {OFFSET}")
            if (instance, owner) in joined:
                name, offset = joined[(instance, owner)]
                return f"{name}{delimiter}{int(suffix) + offset}"
            return f"{full(instance, owner)}{delimiter}{suffix}"
        return node if instance == "." else f"{full(instance, owner)}{delimiter}{suffix}"

    def write_net(handle, name, members):
        total = sum((top if instance == "." else banks[instance]).nets[net].total for instance, net in members)
        handle.write(f"*D_NET {name} {total:g}\n*CONN\n")
        caps, resistors = [], []
        for instance, net in members:
            parasitics = top if instance == "." else banks[instance]
            for kind, node, *rest in parasitics.nets[net].connections:
                owner, _ = node_parts(node, delimiter)
                if (instance == "." and kind == "*I" and owner in banks) or (instance != "." and kind == "*P"):
                    continue
                handle.write(" ".join([kind, renamed(instance, node)] + rest) + "\n")
            caps += [" ".join([renamed(instance, node) for node in cap[:-1]] + [cap[-1]]) for cap in parasitics.nets[net].caps]
            resistors += [f"{renamed(instance, first)} {renamed(instance, second)} {value}" for first, second, value in parasitics.nets[net].resistors]
        handle.write("*CAP\n")
        handle.writelines(f"{index} {cap}\n" for index, cap in enumerate(caps, 1))
        handle.write("*RES\n")
        handle.writelines(f"{index} {resistor}\n" for index, resistor in enumerate(resistors, 1))
        handle.write("*END\n\n")

    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        for key, value in dict(top.header, **{"*DIVIDER": divider}).items():
            handle.write(f"{key} {value}\n")
        handle.write("\n*PORTS\n")
        handle.writelines(port + "\n" for port in top.ports)
        handle.write("\n")
        for instance, parasitics in [(".", top)] + list(banks.items()):
            for name in parasitics.nets:
                if (instance, name) not in joined:
                    write_net(handle, full(instance, name), [(instance, name)])
        for members in groups.values():
            write_net(handle, joined[members[0]][0], members)
    return len(groups)


def session(mode, corner, netlists, spef):
    found, where = timing_session("flat_timing.tcl", "vce_top", mode, corner, netlists, spef, arguments.db,
                                  LOGS / f"{mode}_{corner}.log", ("FLAT ",), LINES, threads=4, timeout=1800)
    found = {key: groups[-1] for key, groups in found.items()}

    problems = []
    banks, leaf, unlinked = map(int, found["design"])
    if arguments.db and leaf != len(BANKS):
        problems.append(f"{leaf} of {len(BANKS)} banks have a Liberty view")
    if not arguments.db and banks != len(BANKS):
        problems.append(f"{banks} of {len(BANKS)} banks are linked as netlists")
    if unlinked:
        problems.append(f"{unlinked} connected instances have no Liberty view")
    if not arguments.db:
        unannotated, partial = map(int, found["annotation"])
        if unannotated or partial:
            problems.append(f"{unannotated} loaded nets have no parasitics and {partial} have them in part")
    gates, held = map(int, found["gates"])
    if held:
        problems.append(f"{held} of {gates} clock gates have an enable held at 1, which leaves their registers untimed")
    registers, clocked = map(int, found["registers"])
    if not registers or clocked != registers:
        problems.append(f"{clocked} of {registers} registers are clocked")
    if not int(found["endpoints"][0]):
        problems.append("no timed endpoint")
    for check in ("setup", "hold"):
        if not int(found[f"{check} paths"][0]):
            problems.append(f"no {check} path reported")
    figures = {check: (float(found[check][0]), float(found[check][1]), int(found[check][2])) for check in ("setup", "hold")}
    return figures, problems, where


if __name__ == "__main__":
    try:
        corners = JUDGED + (("TT",) if arguments.typical else ())
        results, failures = {}, []
        for corner in corners:
            netlists, spef = [], None
            if not arguments.db:
                netlists, spefs = trial_views(corner) if arguments.views else views("vce_top", corner)
                spef = LOGS / "parasitics" / f"{corner}.spef"
                joined = join_parasitics(spefs, spef)
                print(f"{corner}: {joined} nets joined across the bank edges into {spef.relative_to(ROOT)}", flush=True)
            for mode in MODES:
                figures, problems, where = session(mode, corner, netlists, spef)
                results[(mode, corner)] = figures
                for check, (worst, total, violators) in figures.items():
                    print(f"{mode} {corner} {check}: worst {worst:.1f} ps, total {total:.1f} ps, {violators} violating endpoints ({where})", flush=True)
                    if corner in JUDGED and worst < 0:
                        failures.append(f"{check} {mode} {corner} {worst:.1f} ps ({violators} endpoints, TNS {total:.1f} ps)")
                failures += [f"{mode} {corner}: {problem}" for problem in problems]
    except Missing as error:
        result(False, str(error))

    summary = ", ".join(f"{mode} {corner}{'' if corner in JUDGED else ' (not judged)'} WNS {figures['setup'][0]:.1f} WHS {figures['hold'][0]:.1f}"
                        for (mode, corner), figures in results.items())
    result(not failures, f"in ps {summary}" + (f"; failing: {'; '.join(failures)}" if failures else ""))
