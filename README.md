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

![Routed top level (run top_route_01): four banks in one column, the lanes and crossbar in the west strip, the PUB macros and their logic in the east strip, the AXI4-Lite and test logic in the north band; filler cells are not drawn](doc/img/vce_top.png)

The design is **not signed off**. Both levels are routed to GDS and have had
full sign-off runs in both modes. The bank passes every check but its static
drop, after a timing ECO on its routed database (run bank_eco_01). The top
(run top_route_01) passes 24 checks and fails on slack, slew, clock-pin slew,
static drop and the level check, which are listed under "Status" and in
signoff/pending. The figures below are from commit 3b3b6ed's configuration
unless a row names another.

## Targets and results

Figures are from the run and commit named in each row. Sign-off figures come
from `signoff run` with extracted parasitics; "own check" figures from
`python3 signoff/checks/run_all.py` on the same databases. Figures that rest
on the kit's typical-only SRAM views, or on the banks' power given as a
figure, are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.25 ns at SS, slack at least 0 | setup +2.9 ps, hold +6.1 ps at FF | sign-off, run bank_eco_01, a372248 |
| Slew, bank | 320 ps | no pin over | same run |
| Core clock, top | 1.25 ns at SS, slack at least 0 | setup -0.9 ps (1 of 15,934 endpoints); hold -10.5 ps at FF (149 endpoints) | sign-off, run top_route_01, flow of 4c52a17 |
| Shift, 10 ns | slack at SS and FF | bank met; top hold -1.0 ps at FF (2 endpoints) | same runs |
| Slew, top | 320 ps, clock pins 60 ps at TT | 206 pins over at SS (worst 588 ps); 61 clock pins over (worst 98.8 ps) | run top_route_01 |
| Flat timing | slack at SS and FF, func and shift | setup -20.8 ps at SS (6 endpoints, bank 2 into PUB 2's free map); hold -3.4 ps at FF func, -1.1 ps shift; shift setup met | own check, top_route_01 with the bank of bank_eco_01 |
| Hit throughput | at least 4.0 updates per cycle | 4.000 | testbench run workload, 2153aef |
| One vertex | at least 0.333 updates per cycle | 0.3333 | testbench run vertex, 2153aef |
| Miss latency | at most 10 cycles | 9 | testbench run latency, 2153aef |
| Cells, bank | 24,000 planned | 21,037 routed (17,102 synthesized) | own check, bank_eco_01 |
| Cells, top's own | 16,000 planned | 42,830 routed (35,411 synthesized) | own check, top_route_01 |
| SLVT share | at most 28% of cells | 9.4% of 126,978 | own check, top_route_01 |
| Hold buffers | under 10% of cell area | 6.51% (top 4,096 buffers, banks 2,644 each) | own check, top_route_01 |
| Outline | 1.5 times as tall as wide | 223.4 x 335.1 um (1.4999) | own check, top_route_01 |
| Plain channels | at most 12 um | top 4.37 um, bank 0.04 um | own check, top_route_01, bank_eco_01 |
| Bank utilization | 54% | 55.7% | own check, bank_eco_01 |
| Scan chains | at most 800 flops, within 10% | 26 chains of 672 to 688 flops (2.4% apart); shift simulation of all 26 on the final netlists passes (17,636 bits) | own checks, top_route_01 |
| Static IR drop, func | 0.4% bank, 2.0% top | bank 1.95% VDD, 1.66% VSS; top 25.9% VDD, 13.5% VSS | sign-off, bank_eco_01, top_route_01 |
| Static IR drop, shift | 0.4% bank, 2.0% top | bank 0.297% VDD, 0.253% VSS (own check); top 2.63% VDD, VSS passes | own check shift_power; sign-off, top_route_01 |
| Power | measured | bank 64.7 mW (all-hit); top 291.5 mW with the banks at 64.7 mW each; shift: bank 3.57 mW (own check), top 23.2 mW with the banks at 3.56 mW | sign-off and own check |
| Clock skew | 100 ps per domain and phase | clk 605 ps with the shift phase generator, 115 ps without; shift_top 142 ps; others 15 to 75 ps | own check, top_route_01 |
| Shift phase spacing | at least 1.5 ns | 1,800 ps at SS (least gap) | own check, top_route_01 |
| Mutants | 26 of 30, 14 of 20 | bank 29/30 and 18/20, top 27/30 and 19/20 | sign-off runs bank_eco_01 and top_route_01 (testbench of 3b3b6ed for the top) |
| Coverage | 90% of lines and branches | 100% at both levels (bank 441 lines, 206 branches; top 898, 396) | same runs |

## RTL freeze

The RTL is frozen at commit 2153aef. The top's first clock tree called for
one change: the miss arbiter now offers `miss_ready` from registers only,
because one bank's `miss_valid` reached another bank's `miss_ready` in the
same cycle (setup -199 ps at SS, run top_cts_01); the miss latency went from 8
to 9 cycles. The bank's RTL is unchanged since 36b6d44; its setup misses,
which started at the fill_mshr port, were closed by the ECO on the routed
bank. Later RTL changes need a reason from a report, a review or a failing
test. The outlines that 54% bank utilization and the 1.5 aspect give from
the measured areas are in the plan (doc/plan.rst, section Measured outlines
at RTL freeze). Since the freeze the testbench has changed once: its shift
run accepts a chain that returns scan_in inverted, which the final netlist's
chains do because the kit's scan flops have only QN.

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
- The bank: routed to GDS (bank_route_02), timing ECO on the routed database
  (`make bank-eco`, bank_eco_01), and a full sign-off run in which every
  check passes except the static drop.
- The top: routed to GDS with 0 router violations (top_route_01), views
  written one corner a session, and a full sign-off run in both modes in
  which 24 checks pass, DRC, LVS, routing, equivalence, the RTL comparison,
  crossings, gate-level simulation, power, bench, coverage and mutants among
  them.
- Own checks on the routed levels: chain map and chain lengths, shift
  simulation through all 26 chains on the final netlists, four-state
  simulation of the RTL and the final netlist, SLVT share, hold buffers,
  utilization, outline, plain channels, the bank's cell estimate and shift
  phase spacing pass.

Open, each listed with its figure in signoff/pending:

- top timing and slew: setup -0.9 ps, hold -10.5 ps at FF on 149 endpoints,
  206 pins over the slew limit. The ECO stage for the top (`make top-eco`)
  exists, but its first route stopped at a pin without access (DRT-1231)
  and its second had not finished when these figures were taken;
- top clock-pin slew at TT: 61 pins over 60 ps, not yet traced;
- static drop: the bank 1.95% (its SRAMs draw only from the core's M5
  straps), the top 25.9% with the banks' power, because its grid over the
  banks and its bump columns (VDD only at x 25 and 125 um) are far too
  sparse for 291 mW; the top's grid and bump alignment need a redesign;
- the level check: the top was built and signed off on the bank's views
  from before the bank's ECO, and moves to the ECO's views in its next run;
- flat timing: setup -20.8 ps at SS from bank 2 into PUB 2's free map, and
  hold -3.4 ps at FF, with the top built on the bank's pre-ECO views;
- flat clock skew of 115 ps (605 ps counting the shift phase generator's
  flops, which the balance leaves out) against 100 ps; the balance's window
  has to shrink;
- the bank's shift-mode power does not run in sign-off (a 'tool:' row); the
  own check shift_power stands in (3.57 mW, 0.297% drop);
- the top's own logic is 2.7 times its planned cell count.

Known weaknesses of the testbench: seven mutants survive although the bars
pass. In the bank, the MSHR candidate-pin constant (the five-misses-in-one-set
test still sees four requests with it, so another path keeps the fifth update
out; not traced), a B1 line compare of the admission count, and the B6 term of
the bank's idle flag. In the top, a clock gate's test enable stuck at 0 (it
shows only while shifting), the writeback chain's turn-taking bit (the
specification leaves the writeback order free and gives no bound), the PUB's
in-service flag and the core reset synchronizer's second stage in one PUB
register. The shift run at RTL checks the top's own chains through the
retiming flops only, since the RTL has no stitched chains; the own shift
simulation covers the stitched chains on the final netlists.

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
on 6 of this machine's cores, it took about 20 minutes and ended `ci: 4
passed, 0 failed` (commit 187436a).

## Sign-off

`make signoff` runs outside CI. It builds both levels from the committed
files to GDS (a stage is redone when the content of its inputs changes),
runs the bank's timing ECO (`make bank-eco`, a flow variant whose results
sit in eco/), writes the bank's views for the top one corner at a time, then
runs `signoff run` on each level with functional power and drop, the shift
mode's power and drop as a variant (`-D power=shift -D variant=-shift --only
power,ir`), and the project's own checks (`python3
signoff/checks/run_all.py`: flat timing, chain map and lengths, shift
simulation, four-state simulation, SLVT share, hold buffers, utilization,
outline, channels, cell estimates, clock skew, phase spacing and the bank's
shift-mode power and drop). `make top-eco` runs the same ECO script on the
routed top and has not yet completed a run. `make handoff` collects GDS,
LEF, Liberty per corner, netlist, SPEF and constraints of both levels under
build/handoff/; it still takes the bank before its ECO, as the top does.
Only SIGNOFF PASS from `signoff` is signed off; the own checks cover targets
that it does not measure.

The bank's shift-mode power is a 'tool:' row in signoff/pending: sign-off's
power check compares the top bench's core clock (1.25 ns) with the bank's
shift period (10 ns), although the bank's clock pin runs at the 10 ns phase
in that run. The own check signoff/checks/shift_power.py stands in for it.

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
