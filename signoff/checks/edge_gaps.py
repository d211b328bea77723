# Gaps at short metal edges, over the whole die:
# python3 signoff/checks/edge_gaps.py LAYOUT [--lef FILE ...] [--layers M1,M2,...] [--name NAME]
#
# The kit's design rule manual sets the spacing of two metal edges by the
# lengths of both edges (section 3.12, M1-M3 design rules; section 3.18,
# M8-M9 design rules). On M1 to M3 an edge is long above 36 nm, middle from
# 24 to 36 nm and short below 24 nm:
#   S.2  a short or middle edge against a long one (tip to side)   25 nm
#   S.3  two middle edges (tip to tip)                             27 nm
#   S.4  two short edges (tip to tip)                              31 nm
#   S.5  a middle edge against a short one (tip to tip)            31 nm
# On M8 and M9 an edge is long from 80 nm:
#   S.2  a short edge against a long one (tip to side)             43 nm
#   S.3  two short edges (tip to tip)                              46 nm
# The flow's KLayout deck drops every gap whose marker touches a long edge
# for these rules, so a line end in front of a long edge, and often two line
# ends, pass it. Here each pair of facing, parallel edges (projection
# metrics) is measured as the manual draws it, with each edge's whole length
# on the merged metal, both between two polygons and inside one (a notch).
# The manual words each rule as the spacing between two metal polygons'
# edges and the kit's deck measures them with KLayout's space, which takes
# notches too; both kinds are judged alike and counted apart. The
# side-to-side rules (S.1), the corner-to-corner rule (M1-M3 S.6) and the
# width-dependent rules of M8 and M9 (S.4 to S.8) are not measured here.
# M4 to M7 set spacing by direction, not by edge length, and are left to
# the deck.
#
# Each gap is put down to the cells whose shapes on that metal touch it: the
# design's own wires (the top cell), the router's via cells (VIA_*), library
# cells, or macros.
import argparse
import collections

import klayout.db as db

from stream import read_layout, result

# Stream layer, edge classes as (name, shortest length in nm, inclusive) from
# the longest down, and the least gap of each pair of classes
RULES = {
    "M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90,
}
LOW_CLASSES = [("long", 36, False), ("middle", 24, True), ("short", 0, True)]
LOW_GAPS = {("long", "middle"): ("S.2", 25), ("long", "short"): ("S.2", 25),
            ("middle", "middle"): ("S.3", 27), ("short", "short"): ("S.4", 31),
            ("middle", "short"): ("S.5", 31)}
HIGH_CLASSES = [("long", 80, True), ("short", 0, True)]
HIGH_GAPS = {("long", "short"): ("S.2", 43), ("short", "short"): ("S.3", 46)}
PLACES = 5

DEF_MAP = "\n".join([f"M{n} : {layer}/0" for n, layer in
                     ((1, 19), (2, 20), (3, 30), (4, 40), (5, 50), (6, 60), (7, 70), (8, 80), (9, 90))])


def edge_class(classes, length_nm):
    for label, shortest, inclusive in classes:
        if length_nm > shortest or (inclusive and length_nm >= shortest):
            return label
    return classes[-1][0]


def source(cell_name, top_name):
    if cell_name == top_name:
        return "wire"
    if cell_name.startswith("VIA_") or cell_name.startswith("via"):
        return "via"
    if "_ASAP7_" in cell_name:
        return "cell"
    return "macro " + cell_name


parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF with --lef")
parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
parser.add_argument("--layers", default=",".join(RULES), help="metals to measure, of " + ",".join(RULES))
parser.add_argument("--name", default="edge_gaps")
options = parser.parse_args()
name = options.name

layout, top = read_layout(name, options.layout, options.lef, DEF_MAP)
dbu = layout.dbu
metals = [metal.strip() for metal in options.layers.split(",") if metal.strip()]
unknown = [metal for metal in metals if metal not in RULES]
if unknown or not metals:
    result(name, False, f"no rules for {', '.join(unknown) or 'an empty list'}")

faults = 0
notches = 0
measured = 0
named = []
lines = []
for metal in metals:
    index = layout.find_layer(RULES[metal], 0)
    if index is None:
        lines.append(f"{metal}: no layer in the layout")
        continue
    low = metal in ("M1", "M2", "M3")
    classes, gaps = (LOW_CLASSES, LOW_GAPS) if low else (HIGH_CLASSES, HIGH_GAPS)
    widest = max(gap for _, gap in gaps.values())
    longest_short = 36 if low else 80
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        lines.append(f"{metal}: no shapes")
        continue
    named.append(metal)
    measured += 1
    # Facing edges closer than the widest rule, whole edges, between two
    # polygons and inside one polygon (a notch), counted apart; pairs of two
    # long edges are left out at once (S.1 is not measured here).
    threshold = round(widest / 1000 / dbu)
    long_from = round(longest_short / 1000 / dbu) + (1 if low else 0)
    for kind, pairs in (("between polygons", region.isolated_check(threshold, True, db.Metrics.Projection)),
                        ("notches", region.notch_check(threshold, True, db.Metrics.Projection))):
        pairs = pairs.with_length_both(long_from, None, True)
        counts = collections.Counter()
        closest = {}
        places = collections.defaultdict(list)
        sources = collections.Counter()
        for pair in pairs.each():
            first = edge_class(classes, pair.first.length() * dbu * 1000)
            second = edge_class(classes, pair.second.length() * dbu * 1000)
            key = tuple(sorted((first, second), key=lambda label: [c[0] for c in classes].index(label)))
            if key not in gaps:
                continue
            rule, least = gaps[key]
            gap = pair.distance() * dbu * 1000
            if gap >= least - 1e-6:
                continue
            counts[rule] += 1
            closest[rule] = min(closest.get(rule, least), gap)
            centre = pair.bbox().center()
            if len(places[rule]) < PLACES:
                places[rule].append(f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")
            touching = set()
            shapes = top.begin_shapes_rec_touching(index, pair.bbox().enlarged(1, 1))
            while not shapes.at_end():
                touching.add(source(layout.cell(shapes.cell_index()).name, top.name))
                shapes.next()
            sources[" and ".join(sorted(touching))] += 1
        for rule in sorted(counts):
            least = [gap for r, gap in gaps.values() if r == rule][0]
            lines.append(f"{metal}.{rule} (at least {least} nm), {kind}: "
                         f"{counts[rule]} gaps, the closest {closest[rule]:.1f} nm, at "
                         + "; ".join(places[rule]) + (" and more" if counts[rule] > PLACES else ""))
        if sources:
            lines.append(f"{metal} {kind}, by the shapes that meet there: "
                         + ", ".join(f"{where} {count}" for where, count in sources.most_common()))
        if kind == "notches":
            notches += sum(counts.values())
        else:
            faults += sum(counts.values())
        print(f"{metal}: {pairs.count()} facing pairs with a short edge closer than {widest} nm, {kind}", flush=True)

for line in lines:
    print(line)
if measured == 0:
    result(name, False, f"{options.layout} has no shapes on {', '.join(metals)}")
good = faults == 0 and notches == 0
result(name, good, f"{faults} gaps between polygons and {notches} notches inside one polygon at short edges under "
       f"the rule manual's spacing on {', '.join(named)}" if not good else
       f"every gap at a short edge on {', '.join(named)}, between polygons and inside one, meets the rule manual's spacing")
