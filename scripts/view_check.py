#!/usr/bin/env python3
"""Time a level as one cell of its Liberty view and compare with its detailed timing.

A wrapper netlist holds one instance of the level with every port of its
view brought out. OpenSTA times it on the view alone, with an ideal clock at the clock
port, each data input arriving when the detailed timer had it arrive at the
level's pin, at 5 ps of input slew (the first point of the views' slew
tables) and the constraints' 5 fF on each output, without derates or
uncertainty, as the view's session read the detailed timer. Each input's
setup and hold slack and each output's arrival must then equal what the
table of ports from the view's session (flow/scripts/top_views.tcl) gives,
within 0.01 ps. Ports named with --exempt are printed but not judged.
"""
import argparse
import pathlib
import re
import subprocess
import sys

TOLERANCE_PS = 0.01
CHECK_SLEW = "5"

TCL = r"""
read_liberty {view}
read_verilog {wrapper}
link_design view_wrapper
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [all_clocks]
set_load {load} [all_outputs]
set_input_transition {slew} [all_inputs]
set inputs {{{inputs}}}
foreach entry $inputs {{
  lassign $entry name max min
  set_input_delay -clock clk -max $max [get_ports $name]
  if {{$min ne "none"}} {{
    set_input_delay -clock clk -min $min [get_ports $name]
  }}
}}
set_false_path -to [all_outputs]
sta::find_requireds
foreach entry $inputs {{
  set name [lindex $entry 0]
  foreach min_max {{max min}} {{
    foreach edge {{rise fall}} {{
      puts "figure input $name ${{min_max}}_$edge [get_property [get_ports $name] slack_${{min_max}}_$edge]"
    }}
  }}
}}
unset_path_exceptions -to [all_outputs]
foreach name {{{outputs}}} {{
  foreach edge {{rise fall}} {{
    puts "figure output $name $edge [get_property [sta::get_port_pin [get_ports $name]] arrival_{arc_path}_$edge]"
  }}
}}
puts "figures end"
"""


def fail(message):
    sys.exit(f"view check: {message}")


def number(text):
    return None if text == "none" else float(text)


def group_end(text, start):
    """Index after the brace that closes the group whose opening brace follows start."""
    depth, at = 0, text.index("{", start)
    while at < len(text):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    fail("a group of the view does not end")


def ports_of(view):
    """The cell's name, and its ports as Verilog declarations and names, from its Liberty view."""
    text = pathlib.Path(view).read_text()
    types = {}
    for found in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[found.end():group_end(text, found.start())]
        ends = [re.search(rf"{key}\s*:\s*(\d+)\s*;", body) for key in ("bit_from", "bit_to")]
        if None in ends:
            fail(f"the bus type {found.group(1)} has no bit_from or bit_to")
        types[found.group(1)] = f"[{ends[0].group(1)}:{ends[1].group(1)}]"
    cells = list(re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    if len(cells) != 1:
        fail(f"{view} has {len(cells)} cells; one is expected")
    body_start = text.index("{", cells[0].start()) + 1
    body_end = group_end(text, cells[0].start()) - 1
    declarations, names, at = [], [], body_start
    while True:
        found = re.compile(r'(bus|pin)\s*\(\s*"([^"]+)"\s*\)\s*\{').search(text, at, body_end)
        if not found:
            break
        end = group_end(text, found.start())
        body = text[found.end():end]
        direction = re.search(r"direction\s*:\s*(input|output|inout)\s*;", body)
        if not direction:
            fail(f"the {found.group(1)} {found.group(2)} has no direction")
        width = ""
        if found.group(1) == "bus":
            kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
            if not kind or kind.group(1) not in types:
                fail(f"the bus {found.group(2)} has no known bus_type")
            width = " " + types[kind.group(1)]
        declarations.append(f"{direction.group(1)}{width} {found.group(2)};")
        names.append(found.group(2))
        at = end
    if not names:
        fail(f"{view} gives its cell no pins")
    return cells[0].group(1), declarations, names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="corrected Liberty of one corner")
    parser.add_argument("--ports", required=True, help="table of ports from the same corner's session")
    parser.add_argument("--work", required=True, help="folder for the wrapper and the timer's log")
    parser.add_argument("--exempt", action="append", default=[], help="a port printed but not judged")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()

    outputs, inputs, period = {}, {}, None
    for count, line in enumerate(pathlib.Path(options.ports).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "output" and len(fields) == 6:
            outputs[fields[1]] = (float(fields[2]), fields[3], {"rise": number(fields[4]), "fall": number(fields[5])})
        elif fields[0] == "input" and len(fields) == 12:
            if fields[2] == "derated" and fields[3] == CHECK_SLEW:
                values = [number(field) for field in fields[4:]]
                inputs[fields[1]] = {"max_rise": values[0], "max_fall": values[2], "min_rise": values[4],
                                     "min_fall": values[6], "arrival_max": values[1], "arrival_min": values[5]}
        elif fields[0] == "period" and len(fields) == 3 and fields[1] == "clk":
            period = fields[2]
        elif fields[0] != "input":
            fail(f"{options.ports} line {count} is not understood: {line!r}")
    if period is None or not outputs or not inputs:
        fail(f"{options.ports} gives {len(outputs)} outputs, {len(inputs)} inputs at {CHECK_SLEW} ps and "
             f"{'a' if period else 'no'} period of clk")
    loads = {load for load, _, _ in outputs.values()}
    paths = {path for _, path, _ in outputs.values()}
    if len(loads) != 1 or len(paths) != 1:
        fail(f"the outputs have {len(loads)} loads and {len(paths)} kinds of path; one of each is expected")

    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    module, declarations, names = ports_of(options.view)
    wrapper = work / "view_wrapper.v"
    wrapper.write_text("// Generated by scripts/view_check.py; do not edit\n"
                       f"module view_wrapper ({', '.join(names)});\n"
                       + "".join(f"  {line}\n" for line in declarations)
                       + f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});\n"
                       "endmodule\n")
    timed = {name: entry for name, entry in inputs.items() if entry["arrival_max"] is not None}
    clocked = [name for name, (_, _, arrivals) in outputs.items() if None not in arrivals.values()]
    script = work / "view_check.tcl"
    script.write_text(TCL.format(
        view=pathlib.Path(options.view).resolve(), wrapper=wrapper.resolve(), period=period,
        load=loads.pop(), slew=CHECK_SLEW, arc_path=paths.pop(),
        inputs=" ".join(f"{{{{{name}}} {entry['arrival_max']} {entry['arrival_min'] if entry['arrival_min'] is not None else 'none'}}}"
                        for name, entry in timed.items()),
        outputs=" ".join(f"{{{name}}}" for name in clocked)))
    run = subprocess.run([options.sta, "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    (work / "sta.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the timer stopped with status {run.returncode} (see {work / 'sta.log'})")

    seen, ended = {}, False
    for line in run.stdout.splitlines():
        if line == "figures end":
            ended = True
        elif line.startswith("figure "):
            fields = line.split()
            if len(fields) != 5:
                fail(f"the timer printed a line that is not understood: {line!r}")
            seen[fields[1], fields[2], fields[3]] = fields[4]
    if not ended:
        fail(f"the timer's figures did not end (see {work / 'sta.log'})")

    judged, exempt, worst, worst_at, misses = 0, [], 0.0, "", []
    wanted = [(("input", name, which), entry[which]) for name, entry in timed.items()
              for which in ("max_rise", "max_fall", "min_rise", "min_fall")]
    wanted += [(("output", name, edge), outputs[name][2][edge]) for name in clocked for edge in ("rise", "fall")]
    for key, detailed in wanted:
        if key not in seen:
            fail(f"the timer gave no figure for {' '.join(key)}")
        view = float(seen[key])
        view = None if abs(view) > 1e20 else view
        if detailed is None or view is None:
            if detailed != view:
                misses.append(f"{' '.join(key)}: view {view}, detailed {detailed}")
            continue
        difference = view - detailed
        if key[1] in options.exempt:
            exempt.append(f"{key[1]} {key[2]} {difference:+.1f}")
            continue
        judged += 1
        if abs(difference) > abs(worst):
            worst, worst_at = difference, f"{key[1]} {key[2]}"
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"{' '.join(key)}: view {view:.3f}, detailed {detailed:.3f} ps")
    print(f"View check {pathlib.Path(options.view).name}: {judged} figures ({len(timed)} inputs, {len(clocked)} outputs), "
          f"largest difference {worst:+.3f} ps ({worst_at or 'none'}); not judged: {' '.join(exempt) if exempt else 'none'}")
    if judged == 0:
        fail("no figure was judged")
    if misses:
        print(f"{len(misses)} figures differ by more than {TOLERANCE_PS} ps or have a path on one side only:")
        for miss in misses[:20]:
            print(f"  {miss}")
        sys.exit(1)


if __name__ == "__main__":
    main()
