# Via cuts of the upper layers against their metals, over the whole die:
# python3 signoff/checks/via_enclosure.py LAYOUT [--lef FILE ...] [--name NAME]
import argparse

import klayout.db as db

from stream import read_layout, result

# Cut and metal layers of the stream, the direction of each metal, and the
# minimum enclosure of the kit's design rule manual (V4 to V7 11 nm, V8 20 nm)
METALS = {4: (40, "horizontal"), 5: (50, "vertical"), 6: (60, "horizontal"), 7: (70, "vertical"),
          8: (80, "horizontal"), 9: (90, "vertical")}
CUTS = {4: (45, 11), 5: (55, 11), 6: (65, 11), 7: (75, 11), 8: (85, 20)}
PLACES = 5

# Names of the stream's layers when a DEF is read, as in the platform's KLayout technology
DEF_MAP = "\n".join([f"M{n} : {layer}/0" for n, (layer, _) in METALS.items()]
                    + [f"V{n} : {layer}/0" for n, (layer, _) in CUTS.items()]
                    + [f"M{n} : {layer}/0" for n, layer in ((1, 19), (2, 20), (3, 30))]
                    + [f"V{n} : {layer}/0" for n, layer in ((1, 21), (2, 25), (3, 35))])


parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF with --lef")
parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
parser.add_argument("--name", default="via_enclosure")
options = parser.parse_args()
name = options.name

layout, top = read_layout(name, options.layout, options.lef, DEF_MAP)
dbu = layout.dbu


def flat(layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def pulled_back(metals, direction, nm):
    """The metal with its line ends pulled back by a distance."""
    step = round(nm / 1000 / dbu)
    return metals.sized(0, -step, 2) if direction == "vertical" else metals.sized(-step, 0, 2)


# A cut is judged on each metal: it must lie inside, and at a line end of
# that metal (an edge across its direction) its gap to the end must be at
# least the rule's enclosure. The rule manual asks for the enclosure on two
# opposite sides only, which a grid stripe's long sides meet alone, so a cut
# flush with a stripe's end passes the kit's rules, and the same array one
# step further out stands out of its strap. We hold every line end to the
# enclosure to see both.
lines = []
faults = 0
counted = 0
for via, (cut_layer, enclosure) in CUTS.items():
    cuts = flat(cut_layer)
    cuts.merged_semantics = False
    counted += cuts.count()
    for metal in (via, via + 1):
        layer, direction = METALS[metal]
        metals = flat(layer)
        outside_cuts = cuts.interacting(cuts - metals)
        inside_cuts = cuts.not_interacting(cuts - metals)
        short_cuts = inside_cuts.interacting(inside_cuts - pulled_back(metals, direction, enclosure))

        # Closest gap to a line end, in whole nanometres
        closest = None
        if short_cuts.count():
            nearby = metals & short_cuts.sized(round(1 / dbu))
            for gap in range(enclosure - 1, -1, -1):
                if (short_cuts - pulled_back(nearby, direction, gap)).is_empty():
                    closest = gap
                    break

        count = outside_cuts.count() + short_cuts.count()
        faults += count
        if count:
            places = [f"({box.bbox().center().x * dbu:.3f}, {box.bbox().center().y * dbu:.3f})"
                      for box in (list(outside_cuts.each()) + list(short_cuts.each()))[:PLACES]]
            words = f"V{via} in M{metal}: {outside_cuts.count()} cuts not inside, {short_cuts.count()} " \
                    f"closer than {enclosure} nm to a line end"
            if closest is not None:
                words += f" (the closest at {closest} to {closest + 1} nm)"
            lines.append(words + ", at " + "; ".join(places) + (" and more" if count > PLACES else ""))

for line in lines:
    print(line)
if counted == 0:
    result(name, False, f"{options.layout} has no cut on V4 to V8")
result(name, faults == 0, f"{counted} cuts on V4 to V8, {faults} faults against M4 to M9" if faults
       else f"{counted} cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure")
