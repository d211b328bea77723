# Dunsmuir-VCE

Dunsmuir-VCE is the vertex-cache reduction engine of a graph-analytics
accelerator. Four west lanes bring 64-bit vertex updates (a 32-bit vertex ID
and an FP32 value). A hash steers each update through a 4x4 crossbar to one of
four bank partitions, which cache 64-byte lines of vertex properties (4 ways
by 32 sets) and reduce the update into its vertex with an FP32 add or a min.
Misses go out on the east edge as line requests, and lines come back and
leave again on 256-bit credit-based fill and writeback channels. The block is
implemented in ASAP7 at 800 MHz as a top level, `vce_top`, holding four
hardened copies of `vce_bank`, with 44 SRAM macros and staggered scan shift
clocks.

![Placed top level: four banks in one column, the west strip, the north band and the east strip with the PUB macros](doc/img/vce_top.png)

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement are in place at both levels; clock trees, routing,
GDS and the full sign-off run come next (see "Status" below).

## Targets and results

Figures are from the commit named in each row. Timing figures are placement
estimates at SS (0.63 V, 100 C) with the sign-off derates and uncertainties and
ideal clocks; sign-off timing with extracted parasitics has not been run.
Figures that rest on the kit's typical-only SRAM views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.25 ns at SS | WNS +36.5 ps, TNS 0 (placed) | run bank_place_02, 36b6d44 |
| Core clock, top | 1.25 ns at SS | WNS +152.9 ps, TNS 0 (placed) | run top_place_02, 2ef0f22 |
| Shift, 10 ns | slack at SS | bank +401.5 ps, top +469.9 ps (placed) | same runs |
| Hit throughput | at least 4.0 updates per cycle | 4.000 | testbench run workload, 2ef0f22 |
| One vertex | at least 0.333 updates per cycle | 0.3333 | testbench run vertex, 2ef0f22 |
| Miss latency | at most 10 cycles | 8 | testbench run latency, 2ef0f22 |
| Cells, bank | 24,000 planned | 17,645 placed | first bank placement, f75b804 |
| Cells, top's own | 16,000 planned | 36,655 placed | run top_place_02, 2ef0f22 |
| SLVT share | at most 28% of cells | bank 6.3%, top 10.0% | placement, f75b804 |
| Hold buffers | under 10% of cell area | 5.0% (bank, older RTL) | run bank_cts_trial |
| Outline | 1.5 times as tall as wide | 203.4 x 304.8 um (1.499) | top placement |
| Bank utilization | 54% | 51% | bank placement |
| Scan chains | at most 800 flops, within 10% | 26 chains of 672 to 688 flops (2.4% apart) | run top_place_02, 2ef0f22 |
| Static IR drop | 0.4% bank, 2.0% top | not run | |
| Clock skew | 100 ps per domain and phase | not run | |
| Shift phase spacing | at least 1.5 ns | 1.875 ns by construction; not measured on a layout | |
| Mutants | 26 of 30, 14 of 20 | bank 29/30 and 18/20, top 27/30 and 19/20 | signoff in `make ci`, 2ef0f22 |
| Coverage | 90% of lines and branches | 100% at both levels | signoff coverage, 2bc9d0b |

## Status

Closed:

- Specification (doc/), with the interface, the plan, the protocol chapter,
  the integration notes and the design review table.
- Protocol and pipeline models (`make model`, outside CI), both passing.
- RTL of both levels at full size, and the self-checking testbench with its
  Python reference model; all twelve runs pass at both levels in sign-off's
  bench check, with mutants and 100% line and branch coverage.
- Constraints for both modes and levels, and both levels placed at 800 MHz
  within 5% of the period at SS.

Open, each listed with its figure in signoff/pending:

- clock trees, routing, GDS and hand-off views at both levels, and the full
  `signoff run` in every mode (nothing beyond placement has been signed off).
  A first route of the bank (run bank_route_01, 2bc9d0b) met the period at
  global route with no overflow but was stopped in detailed routing with
  thousands of router violations near the macro pin channels;
- hold with ideal clocks misses by 13.7 ps at the top's PUB macro inputs
  before the tree's hold repair, which has not run;
- the top's own logic is 2.3 times its planned cell count, and the bank's is
  about three quarters of its own;
- the own scripts of signoff/checks that need routed views (skew, phase
  spacing, shift simulation on final netlists) have not run on them.

Known weaknesses of the testbench: seven mutants survive although the bars
pass. In the bank, the MSHR candidate-pin constant (the five-misses-in-one-set
test still sees four requests with it, so another path keeps the fifth update
out; not traced), a B1 line compare of the admission count, and the B6 term of
the bank's idle flag. In the top, a clock gate's test enable stuck at 0 (it
shows only while shifting), the writeback chain's turn-taking bit (the
specification leaves the writeback order free and gives no bound), the PUB's
in-service flag and the core reset synchronizer's second stage in one PUB
register. The shift run checks the top's own chains through the retiming
flops only, since the RTL has no stitched chains.

## Tools

The project needs these tools, installed on the machine:

- `signoff`, the sign-off command (version 1.6d): the project's sign-off;
  only SIGNOFF PASS is signed off;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and the ASAP7 platform;
- Yosys 0.69 with read_slang, Verilator 5.046 and Icarus Verilog 13;
- Python 3 with NumPy (reference model and case generators);
- rumur, from Debian's packages, for `make model`.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs:

1. `signoff run --only lock,design,bench,mutants` on `signoff/vce_bank.toml`
   and `signoff/vce_top.toml`;
2. the bank's flow through global placement, with the flow's own guards
   (unconstrained endpoints, constraints that match nothing, illegal macros,
   unconnected supplies), `scripts/check_floorplan.py` for the floorplan and
   scan targets, and `signoff run --early` on the placed bank;
3. the top's synthesis and `signoff run --early` on its netlist.

It ends with a line `ci: N passed, N failed`. From a fresh clone with an
empty build folder and an empty HOME it took 17 min 49 s on this machine's 15
cores and ended `ci: 4 passed, 0 failed` (commit 2ef0f22).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | the top-level testbench; tb/unit/ the FP32 unit's own bench |
| model/ | Murphi models (`make model`) and the Python reference model |
| tests/cases/ | test inputs and expected results, with their generators |
| doc/ | specification, protocol, integration notes, design review |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and hooks by level, shared flow scripts |
| scripts/ | floorplan check, chain map, layout picture, stage keys |
| signoff/ | sign-off configurations, locked limits, pending items, own checks |
| designs/ | design descriptions for sign-off |
| runs/ | run table and run records |

`make place` builds both levels through placement into `build/` (a stage is
redone when the content of its inputs changes).
