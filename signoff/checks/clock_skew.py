# Clock skew per domain and per phase, flat: python3 signoff/checks/clock_skew.py LEVEL [--views FOLDER | --db PLACED.odb]
import argparse
import gzip
import re
import subprocess
import sys

from arrivals import BANKS, CHECKS, CORNERS, MACROS, ROOT, Missing, libraries, sessions, views

NAME = "clock_skew"
LIMIT = 100.0
MODES = ("func", "shift")
GENERATOR = "u_clock_ctrl.u_shift_phase."

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=("vce_top", "vce_bank"))
trial = parser.add_mutually_exclusive_group()
trial.add_argument("--views", help="a trial: level folders laid out as build/signoff is (NAME/layout/final.v, NAME/parasitics/CORNER.spef)")
trial.add_argument("--db", help="a trial: a database with a built tree, timed on placement estimates with the banks as Liberty views")
arguments = parser.parse_args()

if arguments.db and arguments.level == "vce_top":
    LABEL = f"trial on placement estimates of {arguments.db}, banks' registers not included; "
elif arguments.db:
    LABEL = f"trial on placement estimates of {arguments.db}; "
elif arguments.views:
    LABEL = f"trial on the views under {arguments.views}; "
else:
    LABEL = ""


def result(good, words):
    print(f"{'PASS' if good else 'FAIL'}  {NAME}/{arguments.level}: {LABEL}{words}")
    sys.exit(0 if good else 1)


# Liberty: pin directions, clock pins, registers and clock gates
GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*"?(\w+)"?')


class View:
    def __init__(self):
        self.pins, self.register, self.gate = {}, False, False


def read_liberty(paths):
    found = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            depth, cell, cell_depth, pin, pin_depth = 0, None, 0, None, 0
            for line in handle:
                text = re.sub(r"/\*.*?\*/", "", line)
                group = GROUP.match(text)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell, cell_depth = found.setdefault(name, View()), depth
                    elif cell and kind in ("pin", "bus") and depth == cell_depth + 1:
                        pin, pin_depth = name, depth
                        cell.pins[pin] = ["", False]
                    elif cell and kind in ("ff", "latch", "statetable", "memory"):
                        cell.register = True
                attribute = ATTRIBUTE.match(text)
                if attribute and cell:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.register = cell.gate = True
                    elif pin and depth == pin_depth + 1 and key == "direction":
                        cell.pins[pin][0] = value
                    elif pin and depth == pin_depth + 1:
                        cell.pins[pin][1] = value == "true"
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return found


# Structural netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")

# An assign joins two nets like a buffer
ASSIGN = View()
ASSIGN.pins = {"A": ["input", False], "Y": ["output", False]}


class Module:
    def __init__(self):
        self.ports, self.vectors, self.instances = {}, {}, []

    def bits(self, net):
        if net not in self.vectors:
            return [net]
        high, low = self.vectors[net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = [token.removeprefix("\\") for token in TOKEN.findall(handle.read())]
        position, module = 0, None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def span():
            take()
            high = low = int(take())
            if take() == ":":
                low = int(take())
                take()
            return high, low

        def expression(end=")"):
            nets, depth = [], 0
            while depth or tokens[position] != end:
                token = take()
                if token in ("{", "}"):
                    depth += 1 if token == "{" else -1
                elif token == ",":
                    continue
                elif "'" in token or token.isdigit():
                    continue
                elif tokens[position] == "[":
                    high, low = span()
                    step = -1 if high >= low else 1
                    nets += [f"{token}[{index}]" for index in range(high, low + step, step)]
                else:
                    nets += module.bits(token)
            return nets

        while position < len(tokens):
            token = take()
            if token == "module":
                module = modules.setdefault(take(), Module())
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif token == "assign":
                target = expression("=")
                take()
                module.instances.append(("assign", f"assign {len(module.instances)}", {"Y": target, "A": expression(";")}))
                take()
            elif token in ("input", "output", "inout", "wire"):
                width = span() if tokens[position] == "[" else None
                while True:
                    declared = take()
                    if width:
                        module.vectors[declared] = width
                    if token != "wire":
                        module.ports[declared] = token
                    if take() == ";":
                        break
            elif module is not None:
                cell, instance, connections = token, take(), {}
                if take() != "(":
                    raise Missing(f"unread statement at {cell} {instance} in {path}")
                while take() != ")":
                    if tokens[position - 1] == ".":
                        pin = take()
                        take()
                        connections[pin] = expression()
                        take()
                take()
                module.instances.append((cell, instance, connections))
    return modules


class Design:
    """Leaf instances of the flat design, and the drivers and loads of every net."""

    def __init__(self, modules, top, cells):
        self.cells, self.instances, self.drivers, self.loads = cells, {}, {}, {}
        for port, direction in modules[top].ports.items():
            for net in modules[top].bits(port):
                (self.drivers if direction == "input" else self.loads).setdefault(net, []).append((None, net))
        self.flatten(modules, modules[top], "", {})

    def flatten(self, modules, module, prefix, aliases):
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in modules:
                inner, mapped = modules[cell], {}
                for port, nets in connections.items():
                    inside = inner.bits(port)
                    if len(inside) != len(nets):
                        raise Missing(f"{path} connects {len(nets)} nets to its {len(inside)}-bit port {port}")
                    mapped.update(zip(inside, (aliases.get(net, prefix + net) for net in nets)))
                self.flatten(modules, inner, path + "/", mapped)
                continue
            view, pins = ASSIGN if cell == "assign" else self.cells.get(cell), {}
            if view is None:
                if connections:
                    raise Missing(f"no Liberty view of {cell} ({path})")
                continue
            for pin, nets in connections.items():
                if pin not in view.pins:
                    raise Missing(f"no pin {pin} on {cell} in its Liberty view ({path})")
                direction, clock = view.pins[pin]
                pins[pin] = (direction, clock, [aliases.get(net, prefix + net) for net in nets])
                for net in pins[pin][2]:
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append((path, pin))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((path, pin))
            self.instances[path] = (cell, view, pins)

    def register(self, instance):
        cell, view, _ = self.instances[instance]
        return view.register or cell in MACROS or cell == "vce_bank"

    def fan_out(self, sources):
        """{(instance, pin): path} for every register pin and output port
        reached forward from the sources' outputs, through logic and
        through clock gates that the path enters at their clock pin."""
        reached, seen = {}, set()
        queue = [(net, [(source, pin)]) for source in sources
                 for pin, (direction, _, nets) in self.instances[source][2].items() if direction in ("output", "inout") for net in nets]
        while queue:
            net, path = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None or (self.register(instance) and not (self.clock(instance, pin) and self.instances[instance][1].gate)):
                    reached.setdefault((instance, pin), path + [(instance, pin)])
                    continue
                queue += [(after, path + [(instance, pin), (instance, out)])
                          for out, (direction, _, nets) in self.instances[instance][2].items() if direction in ("output", "inout") for after in nets]
        return reached

    def fan_in(self, sinks):
        """{(instance, pin): path} for every register output and input port
        reached backward from the sinks' data inputs through logic."""
        reached, seen = {}, set()
        queue = [(net, [(sink, pin)]) for sink in sinks
                 for pin, (direction, clock, nets) in self.instances[sink][2].items() if direction in ("input", "inout") and not clock for net in nets]
        while queue:
            net, path = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.drivers.get(net, []):
                if instance is None or self.register(instance):
                    reached.setdefault((instance, pin), [(instance, pin)] + path)
                    continue
                queue += [(before, [(instance, into), (instance, pin)] + path)
                          for into, (direction, _, nets) in self.instances[instance][2].items() if direction in ("input", "inout") for before in nets]
        return reached

    def clock(self, instance, pin):
        return instance is not None and self.instances[instance][2][pin][1]


def written(path):
    return " -> ".join(f"port {pin}" if instance is None else f"{instance}/{pin}" for instance, pin in path)


def generator_proof():
    """The shift phase generator's flops, and the data paths that join them to
    any other register or to a port, from the structural netlist."""
    cells = libraries("SS")
    if arguments.db:
        from flat_timing import bank_liberty

        cells.append(bank_liberty("SS"))
        netlists = [CHECKS / "trial" / "vce_top_netlist.v"]
        netlists[0].parent.mkdir(parents=True, exist_ok=True)
        netlists[0].unlink(missing_ok=True)
        subprocess.run(["openroad", "-no_splash", "-threads", "1"], cwd=ROOT, capture_output=True, text=True, timeout=1500,
                       input=f"read_db {arguments.db}\nwrite_verilog {netlists[0]}\nexit\n")
        if not netlists[0].is_file():
            raise Missing(f"no netlist written from {arguments.db}")
    else:
        netlists = views("vce_top", "SS", arguments.views)[0]
    design = Design(read_netlists(netlists), "vce_top", read_liberty(cells))
    flops = sorted(instance for instance in design.instances if instance.startswith(GENERATOR) and design.register(instance))
    if not flops:
        raise Missing(f"no flop of {GENERATOR.rstrip('.')} in {', '.join(str(path) for path in netlists)}")

    # Fan-out cone
    outward, clocked, own, muxes, joins = design.fan_out(flops), 0, 0, set(), []
    for (instance, pin), path in sorted(outward.items(), key=str):
        muxes.update(step.split(".")[1] for step, _ in path if step and step.startswith("u_clock_ctrl.u_mux_"))
        if design.clock(instance, pin):
            clocked += 1
        elif instance in flops:
            own += 1
        else:
            joins.append(path)

    # Fan-in cone
    inward, sources, ports = design.fan_in(flops), 0, []
    for (instance, pin), path in sorted(inward.items(), key=str):
        if instance is None:
            ports.append(pin)
        elif instance in flops:
            sources += 1
        else:
            joins.append(path)

    print(f"shift phase generator: {len(flops)} flops; their outputs reach {own} data pins of their own flops and"
          f" {clocked} register clock pins, through {', '.join(sorted(muxes)) or 'no clock mux'}; their data pins are"
          f" reached from {sources} of their own flops and from port {', '.join(ports) or 'none'}", flush=True)
    for path in joins:
        print(f"shift phase generator data path: {written(path)}", flush=True)
    return set(flops), joins


# The generator's flops make the shift clocks and are left out of the
# tree's balance. Where no data path joins them to another register, their
# skew to the rest of clk is of no consequence, and they form their own group.
generator = set()
try:
    if arguments.level == "vce_top":
        generator, joins = generator_proof()
        if joins:
            result(False, f"{len(joins)} data paths join the shift phase generator to other registers or ports, the first {written(joins[0])}")
        print(f"shift phase generator: no data path to or from another register, so its {len(generator)} flops are measured as their own group", flush=True)
    timings = sessions(arguments.level, MODES, CORNERS, arguments.db, arguments.views)
except Missing as error:
    result(False, str(error))

# Skew is the spread of the late arrivals of each clock's rising edge over
# its registers, so it bounds the skew between any two of them.
worst, problems = {}, []
for (mode, corner), timing in timings.items():
    domains, clocked, inverted = {}, set(), 0
    for (pin, clock), (_, late, flipped) in timing.latencies("register").items():
        instance = pin.rsplit("/", 1)[0]
        if instance.startswith(GENERATOR) and instance not in generator:
            problems.append(f"{pin} has a clock arrival but is no flop of the generator in the netlist")
        group = f"{clock} (shift phase generator)" if instance in generator else clock
        domains.setdefault(group, []).append((late, pin))
        clocked.add(pin)
        inverted += flipped
        if arguments.level == "vce_top" and mode == "shift" and pin.startswith("u_bank"):
            bank = pin.split("/")[0]
            if clock != f"shift_{bank.removeprefix('u_')}":
                problems.append(f"{pin} is clocked by {clock} in shift at {corner}")
    if len(clocked) != timing.registers:
        problems.append(f"{timing.registers - len(clocked)} of {timing.registers} registers have no clock arrival in {mode} at {corner} ({timing.log})")
    if arguments.level == "vce_top" and not arguments.db:
        seen = {pin.split("/")[0] for pin in clocked if pin.startswith("u_bank")}
        if seen != set(BANKS):
            problems.append(f"no register of {', '.join(sorted(set(BANKS) - seen))} in {mode} at {corner}")
    for clock, values in sorted(domains.items()):
        (earliest, first), (latest, last) = min(values), max(values)
        skew = latest - earliest
        print(f"{mode} {corner} {clock}: {len(values)} registers, late arrivals {earliest:.1f} to {latest:.1f} ps, skew {skew:.1f} ps"
              f" ({first} to {last})", flush=True)
        key = f"{mode} {clock}"
        if skew > worst.get(key, (-1.0,))[0]:
            worst[key] = (skew, corner, len(values))
    if inverted:
        print(f"{mode} {corner}: {inverted} registers take the clock through an odd number of inversions", flush=True)

if not worst:
    result(False, "no register clock arrival")
over = [f"{key} {skew:.0f} ps at {corner}" for key, (skew, corner, _) in sorted(worst.items()) if skew > LIMIT]
summary = ", ".join(f"{key} {skew:.0f} ps ({count} registers, {corner})" for key, (skew, corner, count) in sorted(worst.items()))
failing = over + problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else [])
result(not failing, f"worst skew {summary}; limit {LIMIT:g} ps" + (f"; failing: {'; '.join(failing)}" if failing else ""))
