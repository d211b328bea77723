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

![Routed bank (run bank_route_02): the macro row along the north edge with its pin channels, and cells and fill below](doc/img/vce_bank.png)

The design is **not signed off**. The bank partition is routed to GDS and has
had a full sign-off run, which fails on slack, slew and static drop (see
"Status"). The top level is placed and its clock tree is being closed; it has
not been routed. The top's picture shows the placement with the 35 um east
strip of run top_place_02 (2ef0f22); the strip is 55 um from 2153aef on.

## Targets and results

Figures are from the run and commit named in each row. "Placed" timing is a
placement estimate at SS (0.63 V, 100 C) with the sign-off derates and
uncertainties and ideal clocks. Sign-off figures come from `signoff run` on
the routed bank with extracted parasitics. Figures that rest on the kit's
typical-only SRAM views are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.25 ns at SS, slack at least 0 | setup -11.5 ps (17 of 6,821 endpoints) | sign-off, run bank_signoff_01, bf080ff |
| Hold, bank | slack at least 0 at FF | -2.9 ps (5 endpoints) | same run |
| Slew, bank | 320 ps | 33 pins over at SS, worst 346 ps | same run |
| Core clock, top | 1.25 ns at SS | after the tree: -203 ps on the 35 um strip (miss_ready, since changed in the RTL); -473 ps in repair on the 55 um strip; placed with ideal clocks +152.9 ps (2ef0f22) | run top_cts_01, 42d54e2 and 0348c5c |
| Shift, 10 ns | slack at SS and FF | bank: setup met, hold -2.9 ps at FF (the 5 functional endpoints); top +469.9 ps (placed) | bank_signoff_01; top_place_02 |
| Hit throughput | at least 4.0 updates per cycle | 4.000 | testbench run workload, 2153aef |
| One vertex | at least 0.333 updates per cycle | 0.3333 | testbench run vertex, 2153aef |
| Miss latency | at most 10 cycles | 9 | testbench run latency, 2153aef |
| Cells, bank | 24,000 planned | 20,806 routed (17,102 synthesized) | own check; bank_signoff_01 |
| Cells, top's own | 16,000 planned | 36,655 placed | run top_place_02, 2ef0f22 |
| SLVT share | at most 28% of cells | bank 9.4% (routed), top 10.0% (placed) | own check, bf080ff; placement, f75b804 |
| Hold buffers | under 10% of cell area | bank 6.2% (2,445 buffers, routed) | own check, bf080ff |
| Outline | 1.5 times as tall as wide | 203.4 x 304.8 um (1.499) placed with a 35 um east strip; 55 um from 2153aef on | top placement |
| Bank utilization | 54% | 55.5% (routed) | own check, bf080ff |
| Scan chains | at most 800 flops, within 10% | 26 chains of 672 to 688 flops (2.4% apart), placed | run top_place_02, 2ef0f22 |
| Static IR drop | 0.4% bank, 2.0% top | bank 1.95% VDD, 1.66% VSS (func); top not run | bank_signoff_01 |
| Power | measured | bank 64.7 mW on the all-hit workload | bank_signoff_01 |
| Clock skew | 100 ps per domain and phase | bank 51.8 ps (routed); top 85 ps (tree, estimates) | own check, 42d54e2; run top_cts_01 |
| Shift phase spacing | at least 1.5 ns | 1.875 ns by construction; not measured on a routed top | |
| Mutants | 26 of 30, 14 of 20 | bank 29/30 and 18/20, top 27/30 and 19/20 | signoff in `make ci`, 0348c5c |
| Coverage | 90% of lines and branches | 100% at both levels (bank 441 lines, 206 branches; top 898, 396) | signoff in `make ci`, 0348c5c |

## RTL freeze

The RTL is frozen at commit 2153aef. The top's first clock tree called for
one change: the miss arbiter now offers `miss_ready` from registers only,
because one bank's `miss_valid` reached another bank's `miss_ready` in the
same cycle (setup -199 ps at SS, run top_cts_01); the miss latency went from 8
to 9 cycles. The bank's RTL is unchanged since 36b6d44, and its setup misses,
which start at the fill_mshr port, are left to an ECO on the routed bank
first. Later RTL changes need a reason from a report, a review or a failing
test. The outlines that 54% bank utilization and the 1.5
aspect give from the measured areas are in the plan (doc/plan.rst, section
Measured outlines at RTL freeze).

## Status

Closed:

- Specification (doc/), with the interface, the plan, the protocol chapter,
  the integration notes and the design review table.
- Protocol and pipeline models (`make model`, outside CI), both passing on
  0348c5c (1.34 M and 2.20 M states, 38 s and 217 s).
- RTL of both levels at full size, frozen, and the self-checking testbench
  with its Python reference model; all twelve runs pass at both levels in
  sign-off's bench check, with mutants and 100% line and branch coverage,
  all in CI.
- The bank routed to GDS with 0 router violations (run bank_route_02), and a
  full sign-off run of it (bank_signoff_01) in which 24 checks pass,
  gate-level simulation, equivalence, LVS, DRC and routing among them.
- Own checks on the routed bank: utilization, plain channels, cells against
  the estimate, SLVT share, hold buffers and clock skew pass.

Open, each listed with its figure in signoff/pending:

- bank timing: setup -11.5 ps and hold -2.9 ps at sign-off, and 33 pins over
  the slew limit, all on the fill_mshr select; no ECO on the routed bank yet;
- bank static drop of 1.95% against 0.4%, at the tag SRAMs, which only the
  core grid's M5 straps feed;
- the bank's shift-mode power and drop: sign-off's power check compares the
  top bench's core clock (1.25 ns) with the bank's shift period (10 ns) and
  does not run;
- the top's clock tree (run top_cts_01): the own balance
  (flow/scripts/clock_balance.tcl) brings its sinks within 85 to 110 ps. With
  the kit's hold delay cells freed after the tree, hold repair finished with
  4,406 buffers on the 35 um east strip, where global routing then
  overflowed; on the 55 um strip and the RTL of 2153aef the tree's setup
  repair started from -1,211 ps on 2,815 endpoints, because placement spread
  the top's logic over the 63 um north band that the wider outline leaves;
- the top's routing, GDS, views and sign-off runs, the flat timing, and the
  own scripts that need the routed top (chain map, shift simulation on the
  final netlists, four-state simulation of the final netlist, skew and phase
  spacing);
- the top's own logic is 2.3 times its planned cell count.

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

1. `signoff run --only lock,design,bench,coverage,mutants` on
   `signoff/vce_bank.toml` and `signoff/vce_top.toml`;
2. the bank's flow through global placement, with the flow's own guards
   (unconstrained endpoints, constraints that match nothing, illegal macros,
   unconnected supplies), `scripts/check_floorplan.py` for the floorplan and
   scan targets, and `signoff run --early` on the placed bank;
3. the top's synthesis against views of the placed bank and `signoff run
   --early` on its netlist.

It ends with a line `ci: N passed, N failed`. From a fresh clone with an
empty build folder, an empty HOME and an empty environment apart from PATH,
on 6 of this machine's cores, it took 20 min 32 s and ended `ci: 4 passed, 0
failed` (commit 0348c5c).

## Sign-off

`make signoff` runs outside CI. It builds both levels from the committed
files to GDS (a stage is redone when the content of its inputs changes), the
bank's views for the top one corner at a time, then runs `signoff run` on
each level with functional power and drop, the shift mode's power and drop
as a variant (`-D power=shift -D variant=-shift --only power,ir`), and the project's own checks
(`python3 signoff/checks/run_all.py`: flat timing, chain map and lengths,
shift simulation, four-state simulation, SLVT share, hold buffers,
utilization, outline, channels, cell estimates, clock skew and phase
spacing). `make handoff` collects GDS, LEF, Liberty per corner, netlist,
SPEF and constraints of both levels under build/handoff/. Only SIGNOFF PASS
from `signoff` is signed off; the own checks cover targets that it does not
measure.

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
