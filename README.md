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

The design is **not signed off**. The bank is signed off: `signoff run`
ends in SIGNOFF PASS on its outline at RTL freeze (run bank_route_03). The
top was rebuilt on the bank's final views with a new power grid and bump
pattern, a scan enable tree, fill repeaters, regional scan stitching and a
tighter clock balance, and routed to GDS with no router violation (run
top_route_02). Its sign-off run passes 23 checks, static drop (0.87% and
1.10% against 1.6%) and the level check among them, and fails on setup
(-43.6 ps on 5 endpoints) and hold (-16.1 ps) at the top, one pin 4 ps over
the slew limit, five clock pins over 60 ps at TT, 27 DRC markers of M9's
width limit from the new grid, and the flat clock skew (123 ps). A design
review of the late architecture changes found that a miss whose victim way
is valid sends its request after 16 cycles, against the requirement's 10
(doc/design_review.rst, row T6); that needs an RTL change and is open.

![Routed top level (run top_route_02): four banks in one column, the lanes and crossbar in the west strip, the PUB macros and their logic in the east strip, the AXI4-Lite and test logic in the north band; filler cells are not drawn](doc/img/vce_top.png)

## Targets and results

Figures are from the run and commit named in each row. Sign-off figures come
from `signoff run` with extracted parasitics; "own check" figures from
`python3 signoff/checks/run_all.py` or the named script on the same
databases. Figures that rest on the kit's typical-only SRAM views are
estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.25 ns at SS, slack at least 0 | setup +21.3 ps at SS, hold +3.7 ps at FF, func and shift | sign-off, run bank_route_03, 179b0a4 |
| Slew, bank | 320 ps, clock pins 60 ps | no pin over; clock pins at most 55.3 ps | same run |
| Static drop, bank | 0.8% (func), 0.8% (shift) | func 0.59% VDD, 0.63% VSS at 64.8 mW; shift 0.090% VDD, 0.096% VSS at 3.60 mW (own check) | sign-off, bank_route_03; own check shift_power |
| Bank outline | at most 10,500 um2 | 151.2 x 69.39 um, 10,492 um2; 54.7% used | sign-off goals; own check |
| Core clock, top | 1.25 ns at SS, slack at least 0 | setup -43.6 ps at SS (5 of 15,934 endpoints, the miss arbiter into bank 3's miss_ready); hold -16.1 ps at FF in func (11 endpoints), -4.0 ps in shift (5) | sign-off, run top_route_02, 3c3a6a8 |
| Slew, top | 320 ps, clock pins 60 ps at TT | 1 pin at 324 ps (206 over in top_route_01); 5 clock pins over at TT, worst 69.6 ps at a shift phase generator flop (61 in top_route_01) | sign-off, top_route_02 |
| Static drop, top | 1.6% (func and shift) | func 0.87% VDD, 1.10% VSS at 294.0 mW with the banks at their own run's power; shift 0.25% and 0.25% at 23.9 mW (25.9% and 13.5% in top_route_01) | sign-off, top_route_02 |
| Top outline | at most 75,000 um2, 1.5 times as tall as wide | 223.4 x 335.1 um (74,854 um2, 1.4999) | sign-off goals and own check, top_route_02 |
| DRC and LVS, top | no error beyond a stock block's | LVS passes; DRC fails on 27 markers of M9.W.5: the new grid's M9 straps are 5.25 um wide against 2 um | sign-off, top_route_02 |
| Flat timing | slack at SS and FF, func and shift | setup -113.3 ps at SS in func (48 endpoints, the miss arbiter through bank 3's miss_ready into its request queue's clock gates); hold -16.1 ps at FF in func, -4.0 ps in shift; shift setup met | own check, top_route_02 with the bank of bank_route_03 |
| Hit throughput | at least 4.0 updates per cycle | 4.000 | testbench run workload, 2153aef |
| One vertex | at least 0.333 updates per cycle | 0.3333 | testbench run vertex, 2153aef |
| Miss latency | at most 10 cycles | 9 with an invalid way to fill; 16 with a valid victim (open) | testbench run latency; directed test of the review, row T6 |
| Cells, bank | 24,000 planned | 21,687 placed (17,102 synthesized) | own check, bank_route_03 |
| Cells, top's own | 43,000 (estimate derived again from its state bits) | 46,561 placed (+8.3%), 35,411 synthesized | own check, top_route_02 |
| Clock skew | 100 ps per domain and phase | clk 123 ps flat at SS (the bank alone 70.7 ps, up from 52 ps, because its balance held on placement estimates only); shift_top 77 ps (142 ps in top_route_01); shift_bank0 to 3 71 ps; the shift phase generator's 9 flops, shown from the netlist to join no other register, a group of their own at 11 ps | own check, top_route_02 |
| Scan chains | at most 800 flops, within 10% | 26 chains of 672 to 688 flops (2.4% apart), stitched by region; shift simulation of all 26 on the final netlists passes (17,636 bits) | own checks, top_route_02 |
| Mutants | 26 of 30, 14 of 20 | bank 30/30 and 20/20 (bank_route_03); top 29/30 and 19/20 (top_route_02) | sign-off |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off, bank_route_03 and top_route_02 |

## RTL freeze

The RTL is frozen at commit 2153aef. The top's first clock tree called for
one change: the miss arbiter now offers `miss_ready` from registers only,
because one bank's `miss_valid` reached another bank's `miss_ready` in the
same cycle (setup -199 ps at SS, run top_cts_01); the miss latency went from 8
to 9 cycles. Later RTL changes need a reason from a report, a review or a
failing test. The review of the late architecture changes gives one (row T6):
the victim of a miss is read only after the miss reaches the head of the
request queue, five steps that hold B0, so a miss with a valid victim takes
16 cycles. The fix proposed there reads the victim in the miss's own B3
cycle; it changes the bank's pipeline and the protocol model, and has not
been made.

## Status

Closed:

- Specification (doc/), with the interface, the plan, the protocol chapter,
  the integration notes and the design review table, including a review of
  the five architecture changes made after the plan's review (rows T1 to T7).
- Protocol and pipeline models (`make model`, outside CI), both passing on
  0348c5c.
- RTL of both levels at full size, frozen, and the self-checking testbench
  with its Python reference model, with mutants and 100% line and branch
  coverage in CI.
- The bank (bank_route_03): outline at RTL freeze, an SRAM power grid that
  took the drop from 1.95% to 0.59%, a balanced clock tree, routed to GDS,
  timing ECO on the routed database, and SIGNOFF PASS.
- The top (top_route_02): built on the bank's final views (the level check
  passes), routed to GDS with no router violation, static drop 0.87% and
  1.10% in func and 0.25% in shift against 1.6%, one pin over the slew
  limit where there were 206, LVS, equivalence, crossings, gate-level
  simulation, bench, coverage and mutants passing.
- Own checks that stand for targets the command does not measure, each seen
  to fail on a bad input.

Open, each listed with its figure in signoff/pending:

- the top's slack: setup -43.6 ps at SS from the miss arbiter into bank 3's
  `miss_ready`, hold -16.1 ps at FF from the scan retiming flops into PUB 3's
  scan inputs; the top's ECO stage has not yet run on it;
- one pin at 324 ps, and five clock pins of the shift phase generator over
  60 ps at TT;
- DRC: the new grid's M9 straps are 5.25 um wide and M9 allows 2 um, so the
  grid needs several narrower straps under each pad and the top a new run
  from its floorplan;
- flat clock skew of 123 ps: the top's balance overshoots its 30 ps window,
  and the bank alone spreads 70.7 ps once routed;
- flat timing: setup -113.3 ps at SS through bank 3's `miss_ready`, of which
  the top's own view accounts for 43.6 ps; the rest lies inside the bank and
  was not traced;
- miss latency with a valid victim, 16 cycles against 10 (review row T6),
  which needs an RTL change;
- the bank's shift-mode power in sign-off (a 'tool:' row); the own check
  shift_power stands in.

Known weaknesses:

- Two of the top's mutants survive and cannot be seen at the ports in RTL: a
  clock gate's test enable held at 0 (the bank's RTL has no scan path, and a
  core reset clears the row that stops capturing; only the own shift
  simulation on the stitched netlist would show it), and the core reset
  synchronizer's second stage in PUB 0's append register (its input is
  cleared by the same reset within the minimum length). Port traces of the
  whole shift and resets runs are identical with and without each.
- The miss-latency directed test of the review (row T6) is not yet part of
  the testbench.

- The power files add the plan's SRAM figures (1.5 mW a 128x64 macro in
  func) on top of the kit's views, which already carry the clock pins'
  internal power (about 4.4 mW a macro on the workload), so part of the SRAMs'
  power is counted twice and the drop figures err high.
- The corrected estimate of the top's cells is calibrated on its own
  synthesis (cells per state bit), so the own check bounds later growth
  rather than predicting the count.
- The review's findings T1, T2, T3, T5 and T7 are wordings that the
  specification does not carry yet; the RTL was found safe in each.
- The top's clock balance overshoots: chains slower than their steps left
  the top's sinks 49 ps apart on placement estimates against a 30 ps window.
- The ECO's route can stop at a pin without access on a net that the ECO
  did not touch; the route then starts again from the repaired database with
  that net unrouted, which routed the bank clean at the second attempt.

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
on 6 of this machine's cores, it took 19.4 minutes and ended `ci: 4 passed,
0 failed` (commit 3f30f13).

## Sign-off

`make signoff` runs outside CI. It builds both levels from the committed
files to GDS (a stage is redone when the content of its inputs changes),
runs the bank's timing ECO (`make bank-eco`, a flow variant whose results
sit in eco/), writes the bank's views for the top from the ECO's result one
corner at a time, then runs `signoff run` on each level with functional
power and drop, the shift mode's power and drop as a variant (`-D
power=shift -D variant=-shift --only power,ir`), and the project's own
checks (`python3 signoff/checks/run_all.py`: flat timing, chain map and
lengths, shift simulation, four-state simulation, SLVT share, hold buffers,
utilization, outline, channels, cell estimates, clock skew, phase spacing
and the bank's shift-mode power and drop). The top counts each bank at the
power of the bank's own full sign-off run in func, and in shift at the
figure of the own check shift_power, which `scripts/bank_shift_power.py`
writes into build/power/ between the two levels' runs. The ECO's repairs
and its route run in separate sessions (flow/scripts/eco_timing.tcl and
eco_route.tcl), and the route starts again from the repaired database when
the router stops at a pin without access. `make top-eco` runs the same
scripts on the routed top and has not yet completed a run. `make handoff`
runs `scripts/handoff.py`, which collects under build/handoff/ the top's GDS
with the final bank merged in, the netlists, the bank's LEF and Liberty per
corner, SPEF per corner, SDC per mode (also as sign-off resolved it), the
timing, power and drop reports of the sign-off runs and the chain map, and
fails naming whatever is missing. Only SIGNOFF PASS from `signoff` is
signed off; the own checks cover targets that it does not measure.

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
