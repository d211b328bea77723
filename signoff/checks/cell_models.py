# Simulation models of the kit's cells, shared by the netlist simulations
import os
import pathlib
import re
import subprocess

LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def cell_models(work):
    """Verilog of every cell function in the typical Liberty, with the clock gates that read_liberty leaves out.

    Returns the file, or raises RuntimeError when it can't be made."""
    cells = work / "cells.v"
    if cells.is_file():
        return cells
    libraries = sorted(path for path in LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*") if "FAKE" not in path.name and "SRAM" not in path.name)
    if not libraries:
        raise RuntimeError(f"no Liberty under {LIBERTY}")
    work.mkdir(parents=True, exist_ok=True)
    partial = work / "cells.partial.v"
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries) + f"; write_verilog -noattr {partial}"
    made = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if made.returncode:
        raise RuntimeError(f"yosys could not read the Liberty: {made.stderr.strip()[-300:]}")
    gates = sorted({name for path in libraries if "SEQ" in path.name
                    for name in re.findall(r"cell \((ICG\w+)\)", path.read_text())})
    if not gates:
        raise RuntimeError("no clock gate in the sequential Liberty")
    with partial.open("a") as stream:
        for gate in gates:
            stream.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
    partial.rename(cells)
    return cells


def physical_stubs(work, netlists):
    """Empty modules for taps, fill and decap, which have no function and no pins but the supplies."""
    names = sorted({name for path in netlists for name in re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", path.read_text(), re.M)})
    stubs = work / "physical.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in names))
    return stubs
