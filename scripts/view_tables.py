#!/usr/bin/env python3
"""Correct a timing view written by write_timing_model from the timer's own figures.

The table of ports comes from the view's session (flow/scripts/top_views.tcl).

Outputs: write_timing_model gives each output one clock-to-output arc, from
the latest path, and its tables leave out the wire inside the block between
the output's driver and its pin. Each output's cell_rise and cell_fall tables
on its clocked arc are moved so that they give the timer's arrival (the
latest in the slow and typical views, the earliest in the fast view, as the
session read it) at the load that a timer reading the view then sees: the
constraints' load outside, and the pin's own capacitance, which
write_timing_model gives the output pin and a timer adds to its net. Other
arcs stay as written.

Inputs: write_timing_model writes each setup and hold constraint as one
number, without the constraints' derates and at an ideal input slew. Each is
written again as a table over the input's slew: the written number, moved by
what the derates and the slew change on the input's worst path. With the
input arriving at a and the path's slack s, setup moves by the change of
-(s + a) and hold by the change of a - s, from the timer without derates at
an ideal slew to the derated timer at each slew. Without derates, the
written setup is T - s - a and hold a - s (T the period of clk) where clk
captures the worst path under its own period; each written number is
compared with them, and the script stops if one differs by more than 0.5 ps
on a port not named with --exempt (such as an input that the constraints
give a maximum delay that ignores the clock's latency).

Slew limits: write_timing_model gives an input pin no max_transition, so a
timer reading the view would take any slew into the level. Each data input
is given the standard cells' own limit of 320 ps, the largest slew that the
view's input tables are written at, so that the level above repairs and
sign-off checks the slew at each of its pins.
"""
import argparse
import pathlib
import re
import sys

SLEW_TEMPLATE = "vce_input_slew"
INPUT_SLEW_LIMIT = 320.0


def fail(message):
    sys.exit(f"view tables: {message}")


def number(text):
    return None if text == "none" else float(text)


def read_ports(path):
    outputs, inputs, period = {}, {}, None
    for count, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "output" and len(fields) == 6:
            outputs[fields[1]] = {"load": float(fields[2]), "path": fields[3],
                                  "rise": number(fields[4]), "fall": number(fields[5])}
        elif fields[0] == "input" and len(fields) == 12:
            values = [number(field) for field in fields[4:]]
            entry = {}
            for at, (min_max, edge) in enumerate((("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))):
                entry[min_max, edge] = (values[2 * at], values[2 * at + 1])
            inputs.setdefault(fields[1], {})[fields[2], float(fields[3])] = entry
        elif fields[0] == "period" and len(fields) == 3 and fields[1] == "clk":
            period = float(fields[2])
        else:
            fail(f"{path} line {count} is not understood: {line!r}")
    if period is None:
        fail(f"{path} gives no period of clk")
    return outputs, inputs, period


def pin_block(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        fail(f"no pin {name} in the view")
    end = text.find("pin(", start + 1)
    return start, len(text) if end < 0 else end


def group_end(text, start):
    """Index after the brace that closes the group whose opening brace follows start."""
    depth = 0
    at = text.index("{", start)
    while True:
        char = text[at]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def timing_groups(block):
    """(start, end, timing_type) of each timing() group of a pin block."""
    groups = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        end = group_end(block, match.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block[match.start():end])
        groups.append((match.start(), end, kind.group(1) if kind else "combinational"))
    return groups


def table_in(group, pattern, missing):
    """(start, end) of the first table in a group whose head matches pattern."""
    found = re.search(pattern, group)
    if not found:
        fail(missing)
    return found.start(), group_end(group, found.start())


def values_of(group):
    found = re.search(r'values\("([^"]*)"\)', group)
    if not found:
        fail(f"no values in {group!r}")
    return [float(value) for value in found.group(1).split(",")]


def table_at(group, load):
    index = re.search(r'index_1\("([^"]*)"\)', group)
    if not index:
        fail(f"no one-axis table in {group!r}")
    index = [float(value) for value in index.group(1).split(",")]
    values = values_of(group)
    if len(index) != len(values) or len(index) < 2:
        fail(f"a table of {len(index)} points with {len(values)} values: {group!r}")
    at = 0
    while at < len(index) - 2 and load > index[at + 1]:
        at += 1
    x0, x1, y0, y1 = index[at], index[at + 1], values[at], values[at + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def with_values(group, values):
    return re.sub(r'values\("[^"]*"\)', 'values("' + ", ".join(f"{value:.5f}" for value in values) + '")', group, count=1)


def move_outputs(text, outputs):
    moved, largest, largest_at, left = 0, 0.0, "", []
    for name, entry in outputs.items():
        if entry["rise"] is None or entry["fall"] is None:
            left.append(name)
            continue
        start, end = pin_block(text, name)
        block = text[start:end]
        clocked = [group for group in timing_groups(block) if group[2] in ("rising_edge", "falling_edge")]
        if len(clocked) != 1:
            fail(f"{name} has {len(clocked)} clock-to-output arcs")
        group_start, group_finish, _ = clocked[0]
        group = block[group_start:group_finish]
        # A timer that reads the view adds the pin's own capacitance to the
        # load that it sees outside.
        own = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", block[:group_start], re.MULTILINE)
        if not own:
            fail(f"no capacitance on the pin {name}")
        load = entry["load"] + float(own.group(1))
        for edge in ("rise", "fall"):
            table_start, table_end = table_in(group, rf"cell_{edge}\s*\([^)]*\)\s*\{{",
                                              f"no cell_{edge} table on the clocked arc of {name}")
            table = group[table_start:table_end]
            delta = entry[edge] - table_at(table, load)
            group = group[:table_start] + with_values(table, [value + delta for value in values_of(table)]) + group[table_end:]
            if abs(delta) > abs(largest):
                largest, largest_at = delta, f"{name} {edge}"
        text = text[:start] + block[:group_start] + group + block[group_finish:] + text[end:]
        moved += 1
    return text, moved, largest, largest_at, left


def constraint_term(min_max, slack, arrival):
    return -(slack + arrival) if min_max == "max" else arrival - slack


def rewrite_inputs(text, inputs, period, exempt):
    derated_slews = sorted({slew for entries in inputs.values() for (label, slew) in entries if label == "derated"})
    if not derated_slews:
        fail("the table of ports has no derated input figures")
    index = ", ".join(f"{slew:.5f}" for slew in derated_slews)
    template = f"  lu_table_template({SLEW_TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n    index_1(\"{index}\");\n  }}\n"
    first = text.find("  lu_table_template(")
    if first < 0:
        fail("no table template in the view")
    text = text[:first] + template + text[first:]
    rewritten, compared, apart, largest, largest_at = 0, 0, [], 0.0, ""
    for name, entries in inputs.items():
        if ("plain", 0.0) not in entries or any(("derated", slew) not in entries for slew in derated_slews):
            fail(f"{name} lacks figures in the table of ports")
        start, end = pin_block(text, name)
        block = text[start:end]
        kinds = {kind: (s, e) for s, e, kind in timing_groups(block)}
        for kind, min_max in (("setup_rising", "max"), ("hold_rising", "min")):
            has_path = any(entries["plain", 0.0][min_max, edge][0] is not None for edge in ("rise", "fall"))
            if kind not in kinds:
                if has_path:
                    fail(f"{name} has a {min_max} path but no {kind} group")
                continue
            group_start, group_finish = kinds[kind]
            group = block[group_start:group_finish]
            for edge in ("rise", "fall"):
                table_start, table_end = table_in(group, rf"{edge}_constraint\(scalar\)\s*\{{",
                                                  f"no scalar {edge}_constraint in the {kind} group of {name}")
                old = values_of(group[table_start:table_end])[0]
                plain = entries["plain", 0.0][min_max, edge]
                if None in plain:
                    fail(f"{name} has a {kind} group but no {min_max} path ({edge})")
                term = constraint_term(min_max, *plain)
                expected = period + term if min_max == "max" else term
                if abs(expected - old) <= 0.5:
                    compared += 1
                elif name in exempt:
                    apart.append(f"{name} {kind} {edge} {old:.2f}/{expected:.2f}")
                else:
                    fail(f"{name} {kind} {edge} reads {old:.2f} ps in the view and {expected:.2f} ps "
                         "in the timer without derates")
                values = []
                for slew in derated_slews:
                    derated = entries["derated", slew][min_max, edge]
                    if None in derated:
                        fail(f"{name} has no derated {min_max} path ({edge}) at {slew} ps")
                    values.append(old + constraint_term(min_max, *derated) - term)
                table = (f"{edge}_constraint({SLEW_TEMPLATE}) {{\n          index_1(\"{index}\");\n"
                         f"          values(\"{', '.join(f'{value:.5f}' for value in values)}\");\n        }}")
                group = group[:table_start] + table + group[table_end:]
                if abs(values[0] - old) > abs(largest):
                    largest, largest_at = values[0] - old, f"{name} {kind} {edge}"
            block = block[:group_start] + group + block[group_finish:]
            rewritten += 1
        text = text[:start] + block + text[end:]
    return text, rewritten, compared, apart, largest, largest_at, derated_slews


def limit_inputs(text, inputs):
    limited = 0
    for name in inputs:
        start, end = pin_block(text, name)
        block = text[start:end]
        if "max_transition" in block:
            fail(f"{name} already has a max_transition in the view")
        match = re.search(r"\n(\s*)direction : input;\n", block)
        if match is None:
            fail(f"{name} is not an input pin in the view")
        line = f"{match.group(1)}max_transition : {INPUT_SLEW_LIMIT:g};\n"
        block = block[:match.end()] + line + block[match.end():]
        text = text[:start] + block + text[end:]
        limited += 1
    return text, limited


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="Liberty from write_timing_model")
    parser.add_argument("ports", help="table of ports from the view's session")
    parser.add_argument("out", help="corrected Liberty")
    parser.add_argument("--exempt", action="append", default=[],
                        help="an input whose written numbers may differ from the timer's")
    options = parser.parse_args()
    text = pathlib.Path(options.model).read_text()
    outputs, inputs, period = read_ports(options.ports)
    if not outputs or not inputs:
        fail(f"{options.ports} has {len(outputs)} outputs and {len(inputs)} inputs")
    text, moved, largest, largest_at, left = move_outputs(text, outputs)
    text, rewritten, compared, apart, in_largest, in_largest_at, slews = rewrite_inputs(text, inputs, period, set(options.exempt))
    if max(slews) != INPUT_SLEW_LIMIT:
        fail(f"the view's input tables end at {max(slews):g} ps, not at the slew limit of {INPUT_SLEW_LIMIT:g} ps")
    text, limited = limit_inputs(text, inputs)
    pathlib.Path(options.out).write_text(text)
    print(f"Output arcs: {moved} outputs moved to the timer's arrival, by up to {largest:+.1f} ps ({largest_at}); "
          f"{len(left)} without a clocked path left as written{': ' + ' '.join(left) if left else ''}")
    print(f"Input constraints: {rewritten} groups written from the derated timer at "
          f"{'/'.join(f'{slew:g}' for slew in slews)} ps of slew; at {slews[0]:g} ps moved by up to {in_largest:+.1f} ps "
          f"({in_largest_at}); {compared} of their {2 * rewritten} numbers equal the timer's without derates "
          f"at the period of clk; exempt and differing (written/timer, ps): {' '.join(apart) if apart else 'none'}")
    print(f"Slew limits: {limited} data inputs limited to {INPUT_SLEW_LIMIT:g} ps")


if __name__ == "__main__":
    main()
