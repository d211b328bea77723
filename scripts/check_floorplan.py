# Floorplan and scan targets of a placed level: openroad -python -exit scripts/check_floorplan.py LEVEL DB
import fnmatch
import pathlib
import re
import sys
import tomllib

import odb

level, database_path = sys.argv[1], sys.argv[2]
root = pathlib.Path(__file__).resolve().parent.parent

settings = {}
for line in "\n".join(path.read_text() for path in sorted((root / "flow" / level).glob("*.mk"))).splitlines():
    found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
    if found:
        settings[found[1]] = found[2].strip()

routing = {}
for name in (f"{level}.limits.toml", f"{level}.toml"):
    routing |= tomllib.loads((root / "signoff" / name).read_text()).get("routing", {})

pending = set()
pending_file = root / "signoff" / "pending"
if pending_file.is_file():
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip() and not line.startswith("#")}

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def item(name, good, words):
    key = f"floorplan/{name}"
    state = "PASS" if good else ("OPEN" if key in pending else "FAIL")
    print(f"{state}  {key}: {words}")
    if state == "FAIL":
        failures.append(key)


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# Layers
layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
top_signal = routing["top_layer"]
top_supply = routing["top_supply_layer"]
item("layers/flow", settings.get("MAX_ROUTING_LAYER") == top_signal,
     f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, signals end at {top_signal}")
high_pins = []
for bterm in block.getBTerms():
    limit = top_supply if bterm.getSigType() in ("POWER", "GROUND") else top_signal
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if layer_order[shape.getTechLayer().getName()] > layer_order[limit]:
                high_pins.append(bterm.getName())
item("layers/pins", not high_pins, f"no pin above {top_signal} (supply {top_supply})" if not high_pins
     else f"{len(high_pins)} pins above their layer: {', '.join(sorted(set(high_pins))[:4])}")
high_supply = [swire.getNet().getName() for net in block.getNets() for swire in net.getSWires()
               for shape in swire.getWires() if not shape.isVia()
               and layer_order.get(shape.getTechLayer().getName(), 0) > layer_order[top_supply]]
item("layers/grid", not high_supply, f"supply straps end at {top_supply}")

# Pins by edge
def edge_of(bterm):
    edges = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.xMin() <= die.xMin():
                edges.add("west")
            elif shape.xMax() >= die.xMax():
                edges.add("east")
            elif shape.yMax() >= die.yMax():
                edges.add("north")
            elif shape.yMin() <= die.yMin():
                edges.add("south")
            else:
                edges.add("inside")
    return edges or {"unplaced"}


def check_pins(sides):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for patterns, side in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if edge_of(bterm) != {wanted}:
            wrong.append(f"{name} on {'/'.join(sorted(edge_of(bterm)))}, not {wanted}")
    item("pins", not wrong, "every signal pin on its edge" if not wrong
         else f"{len(wrong)} pins off their edge: {'; '.join(wrong[:3])}")


# Cells and macros
def check_halos(halo):
    grown = [(inst, odb.Rect(inst.getBBox().xMin() - halo, inst.getBBox().yMin() - halo,
                             inst.getBBox().xMax() + halo, inst.getBBox().yMax() + halo)) for inst in macros]
    inside = []
    for cell in cells:
        if not cell.isPlaced():
            continue
        box = cell.getBBox()
        for macro, keep_out in grown:
            if box.xMin() < keep_out.xMax() and box.xMax() > keep_out.xMin() and box.yMin() < keep_out.yMax() and box.yMax() > keep_out.yMin():
                inside.append(f"{cell.getName()} by {macro.getName()}")
    item("halos", not inside, f"no cell within {um(halo):.2f} um of a macro" if not inside
         else f"{len(inside)} cells in a macro's keep-out: {'; '.join(inside[:3])}")


def check_channels(widest):
    """A gap between a macro and its neighbour, or the core's edge, at most as wide as the facing edges are long, is a
    channel, and a plain one if it holds no cell."""
    boxes = [inst.getBBox() for inst in macros]
    placed = [cell.getBBox() for cell in cells if cell.isPlaced() and cell.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
    plain = []

    def empty(x0, y0, x1, y1):
        return not any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0 for box in placed)

    for box in boxes:
        for direction in ("east", "west", "north", "south"):
            if direction in ("east", "west"):
                span = [other for other in boxes if other.yMin() < box.yMax() and other.yMax() > box.yMin()]
                if direction == "east":
                    ends = [other.xMin() for other in span if other.xMin() >= box.xMax()] + [core.xMax()]
                    x0, x1 = box.xMax(), min(ends)
                else:
                    ends = [other.xMax() for other in span if other.xMax() <= box.xMin()] + [core.xMin()]
                    x0, x1 = max(ends), box.xMin()
                y0, y1 = box.yMin(), box.yMax()
            else:
                span = [other for other in boxes if other.xMin() < box.xMax() and other.xMax() > box.xMin()]
                if direction == "north":
                    ends = [other.yMin() for other in span if other.yMin() >= box.yMax()] + [core.yMax()]
                    y0, y1 = box.yMax(), min(ends)
                else:
                    ends = [other.yMax() for other in span if other.yMax() <= box.yMin()] + [core.yMin()]
                    y0, y1 = max(ends), box.yMin()
                x0, x1 = box.xMin(), box.xMax()
            gap = um(x1 - x0) if direction in ("east", "west") else um(y1 - y0)
            facing = um(y1 - y0) if direction in ("east", "west") else um(x1 - x0)
            if widest < gap <= facing and empty(x0, y0, x1, y1):
                plain.append(f"{gap:.1f} um {direction} of {[i.getName() for i in macros if i.getBBox() == box][0]}")
    item("channels", not plain, f"no plain channel over {widest:g} um" if not plain else "; ".join(plain[:3]))


def check_utilization(target, tolerance, growth):
    """Share of the core once the placed cells have grown as the outline allows, against the target."""
    cells, fixed = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.getType() == "CORE_SPACER" or master.isFiller():
            continue
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            fixed += area(inst.getBBox())
        else:
            cells += area(inst.getBBox())
    placed = 100.0 * (cells + fixed) / area(core)
    share = 100.0 * (cells * (1.0 + growth) + fixed) / area(core)
    item("utilization", abs(share - target) <= tolerance,
         f"{share:.1f}% of the core in cells, taps and macros once the cells have grown by {100 * growth:g}% "
         f"({placed:.1f}% as placed), target {target:g} +/- {tolerance:g}")


# Scan
def check_scan(skipped):
    """Every flop outside the skip list is a scan flop whose SE reaches the partition's scan enable."""
    if settings.get("SCAN_ENABLE_PIN"):
        owner, pin = settings["SCAN_ENABLE_PIN"].rsplit("/", 1)
        enable = root(block.findInst(owner).findITerm(pin).getNet())
    else:
        enable = root(block.findNet(settings["SCAN_ENABLE_NET"]))
    plain, unconnected, placeholders, flops = [], [], 0, 0
    for inst in block.getInsts():
        name, master = inst.getName(), inst.getMaster().getName()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            continue
        if re.match(r"(DFF|DHL|DLL)", master):
            plain.append(name)
        if not master.startswith("SDF"):
            continue
        flops += 1
        select, shift = (inst.findITerm(pin).getNet() for pin in ("SE", "SI"))
        if select is None or root(select) != enable:
            unconnected.append(name)
        if shift is not None and source(shift) == inst:
            placeholders += 1
    item("scan/swap", not plain, f"{flops} scan flops, no plain flop left" if not plain
         else f"{len(plain)} plain flops: {', '.join(plain[:3])}")
    item("scan/enable", not unconnected, f"every scan flop's SE reaches the scan enable ({enable[1]})" if not unconnected
         else f"{len(unconnected)} SE pins miss the scan enable: {', '.join(unconnected[:3])}")
    if placeholders:
        item("scan/chains", False, f"{placeholders} of {flops} flops still shift into themselves: chains not stitched")
        return

    # Chains follow SI back to the previous flop. A chain starts where SI
    # comes from anything but a scan flop, such as a port or a retiming flop.
    following = {}
    heads = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF") or any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in skipped):
            continue
        before = source(inst.findITerm("SI").getNet(), inverters=True)
        if before is not None and before.getMaster().getName().startswith("SDF") and before != inst:
            following[before.getName()] = inst
        else:
            heads.append(inst)
    lengths = []
    for head in heads:
        length, inst = 1, head
        while inst.getName() in following and length <= flops:
            inst = following[inst.getName()]
            length += 1
        lengths.append(length)
    longest, shortest = max(lengths), min(lengths)
    item("scan/chains", sum(lengths) == flops and longest <= 800 and longest - shortest <= 0.1 * longest,
         f"{len(lengths)} chains of {shortest} to {longest} flops, {sum(lengths)} of {flops} flops on them, "
         "at most 800 and within 10%")


def root(net):
    """The port or cell output that drives the net, looking through buffers."""
    for _ in range(32):
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return ("net", net.getName())
        inst = drivers[0].getInst()
        if not re.match(r"BUF", inst.getMaster().getName()):
            return ("cell", inst.getName())
        net = inst.findITerm("A").getNet()
    return ("net", net.getName())


def source(net, inverters=False):
    """The instance that drives the net, looking through buffers (and inverters)."""
    for _ in range(32):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV)" if inverters else r"BUF", inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


if level == "vce_bank":
    check_utilization(float(settings["BANK_UTILIZATION"]), 4.0, float(settings["BANK_CELL_GROWTH"]))
    check_halos(round(float(settings["MACRO_ROWS_HALO_X"]) * dbu))
    check_channels(12.0)
    check_pins([(["upd_*"], "west"), (["*"], "east")])
    check_scan(settings.get("SCAN_SKIP_INSTANCES", "").split())

    # Macro row: tags at the west end, then the data macros in word order, in
    # mirrored pairs whose pin edges face a channel of the set width
    def index(inst):
        return int(re.findall(r"\d+", inst.getName())[-1])

    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    tags = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"), key=index)
    data = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"), key=index)
    item("macros/order", row == tags + data and len(tags) == 2 and len(data) == 8,
         "two tag macros at the west end, then the eight data macros in word order")
    orientations = [inst.getOrient() for inst in row]
    item("macros/orientation", orientations == ["MY", "R0"] * (len(row) // 2),
         "pairs of MY (pins east) and R0 (pins west): " + " ".join(orientations))
    channel = round(float(settings["BANK_PIN_CHANNEL"]) * dbu)
    gaps = [row[k + 1].getBBox().xMin() - row[k].getBBox().xMax() for k in range(0, len(row) - 1, 2)]
    item("macros/channels", all(abs(gap - channel) < round(0.054 * dbu) for gap in gaps),
         "pin channels " + ", ".join(f"{um(gap):.2f}" for gap in gaps) + f" um, set {um(channel):g}")
    north = [um(core.yMax() - inst.getBBox().yMax()) for inst in row]
    item("macros/north", all(0 <= gap < 0.048 for gap in north), "every macro against the core's north edge")

if level == "vce_top":
    aspect = (die.yMax() - die.yMin()) / (die.xMax() - die.xMin())
    target = float(settings["TOP_ASPECT"])
    item("outline", abs(aspect - target) <= 0.01 * target, f"outline {um(die.xMax() - die.xMin()):.2f} x "
         f"{um(die.yMax() - die.yMin()):.2f} um, aspect {aspect:.3f}, target {target:g} +/- 1%")
    check_halos(round(float(settings["MACRO_ROWS_HALO_X"]) * dbu))
    check_channels(12.0)
    check_pins([(["up_*"], "west"), (["mem_*"], "east"), (["*"], "north")])
    check_scan(settings.get("SCAN_SKIP_INSTANCES", "").split())

    # Bank column and the PUB macros beside it
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == "vce_bank"), key=lambda inst: inst.getName())
    pubs = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"),
                  key=lambda inst: int(re.findall(r"\d+", inst.getName())[0]))
    column = len({inst.getBBox().xMin() for inst in banks}) == 1
    stacked = all(banks[k].getBBox().yMax() <= banks[k + 1].getBBox().yMin() for k in range(len(banks) - 1))
    item("macros/banks", len(banks) == 4 and column and stacked and all(inst.getOrient() == "R0" for inst in banks),
         "four banks in R0, one column, bank 0 at the south")
    # The PUB macros in two pairs against the core's east edge: PUB 0 and
    # PUB 1 on its south edge, PUB 2 and PUB 3 on its north edge, each pair
    # two halos apart, all on the M4 tracks (within one track of the edges
    # and of two halos).
    halo = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    track = round(0.048 * dbu)
    east = all(pub.getBBox().xMax() <= core.xMax() and core.xMax() - pub.getBBox().xMax() < round(0.054 * dbu)
               for pub in pubs)
    if len(pubs) == 4:
        boxes = [pub.getBBox() for pub in pubs]
        paired = (all(box.yMin() % track == 0 for box in boxes)
                  and 0 <= boxes[0].yMin() - core.yMin() < track and 0 <= core.yMax() - boxes[3].yMax() < track
                  and 2 * halo <= boxes[1].yMin() - boxes[0].yMax() < 2 * halo + track
                  and 2 * halo <= boxes[3].yMin() - boxes[2].yMax() < 2 * halo + track)
    else:
        paired = False
    item("macros/pub", len(pubs) == 4 and east and paired,
         "PUB macros against the east edge, PUB 0 and 1 on the core's south edge and PUB 2 and 3 on its north edge, "
         "two halos apart")

sys.exit(1 if failures else 0)
