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

The bank is signed off on the flow of main: run edge_gaps_02 built it
from an empty build folder on the flow of commit 24a8256, and `signoff
run` (1.6d) printed SIGNOFF PASS (29 checks). The top is not signed off
on main: its build on the bank's new views had reached its clock tree when
these lines were written, and it has not been laid out. The last
finished top is that of run clean_03 (after the hold trim of commit
11547ab), on which `signoff run` (1.6d) printed SIGNOFF PASS, and its
layout has two faults that sign-off's DRC does not show. Its GDS breaks
the kit's rule V7.AUX.1 under PUB 3, where the power grid's V7 arrays
stand 8 nm out of their M8 strap (run grid_01). And it was built by the
flow before the M1 line-end rule and the via-in-pin setting, whose bank
of commit f51bb54 had 1,754 M1 gaps at short edges under the rule
manual's spacing (run edge_gaps_01); clean_03's own GDS was not read by
edge_gaps. Main's flow mends both (section Sign-off), and the own checks
via_enclosure and edge_gaps pass on the bank's final GDS of main. The
top's figures below are clean_03's and stand for that faulty layout.
Open: the top's layout and its sign-off, sign-off's sampled DRC and its
deck's short-edge gaps (two 'tool:' rows in signoff/pending, with
via_enclosure and edge_gaps in their stead), and the bank's shift-mode
power and drop, which the command cannot judge (a 'tool:' row, with the
own check shift_power in its stead).

![Routed bank (run edge_gaps_02, flow of commit 24a8256, after its ECO): the tag and data SRAMs along the north edge, the logic below them; filler cells are not drawn](doc/img/vce_bank.png)

![Routed top level (run clean_03, after its hold trim, commit 11547ab): four banks in one column, the lanes and crossbar in the west strip, the PUB macros in pairs on the core's south and north edges against the east edge with their logic in the east strip, the AXI4-Lite and test logic in the north band; filler cells are not drawn](doc/img/vce_top.png)

## Targets and results

Figures are from the run and commit named in each row. Sign-off figures come
from `signoff run` with extracted parasitics; "own check" figures from
`python3 signoff/checks/run_all.py` or the named script on the same
databases. Figures that rest on the kit's typical-only SRAM views are
estimates. Both levels are of the RTL on main. The bank's rows are of the
layout that main builds (run edge_gaps_02, flow of commit 24a8256). The
top's rows are of clean_03's top (after the hold trim of commit 11547ab,
signoff 1.6d), which main no longer builds and whose GDS has the faults
named above; the top's rows that count both levels read clean_03's bank.
Earlier layouts are in runs/ and doc/release.rst.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.25 ns at SS, slack at least 0 | setup +24.2 ps at SS (`fill_mshr[1]` into a data SRAM's write address), hold +10.0 ps at FF (a scan path in the MSHR), func and shift | sign-off, run edge_gaps_02 (flow of 24a8256) |
| Slew, bank | 320 ps, clock pins 60 ps | no pin over (worst 256.4 ps at SS); clock pins at most 35.7 ps at TT | sign-off, edge_gaps_02 |
| Static drop, bank | 0.8% (func), 0.8% (shift) | func 0.59% VDD, 0.63% VSS at 65.1 mW; shift not measured on this layout (the own check shift_power simulates the bank inside the top, and main has no top yet; sign-off cannot judge it, a 'tool:' row); on clean_03's bank 0.090% VDD, 0.096% VSS at 3.65 mW | sign-off, edge_gaps_02; own check shift_power, clean_03 |
| Bank outline | at most 10,500 um2 | 151.2 x 69.39 um, 10,492 um2; 55.3% of the core used after the ECO | sign-off goals and own check, edge_gaps_02 |
| Cells, bank | 24,000 planned | 21,846 placed (-9.0%), 17,557 synthesized | own check cell_estimate and sign-off, edge_gaps_02 |
| Core clock, top | 1.25 ns at SS, slack at least 0 | setup +17.1 ps at SS in func (the miss arbiter into bank 3's `miss_ready`), +398.4 ps in shift; hold +1.4 ps at FF in func and in shift (the upper writeback stage into the east stage) | sign-off, run clean_03, 11547ab |
| Slew, top | 320 ps, clock pins 60 ps at TT | no pin over (worst 285.8 ps at SS), the banks' 1,588 input pins included (at most 113.6 ps at SS and 83.6 ps at FF in a session of the closure ECO's scripts); clock pins at most 47.8 ps at TT | sign-off, clean_03, 11547ab |
| Static drop, top | 1.6% (func and shift) | func 1.16% VDD, 1.47% VSS at 295.1 mW with the banks at their own run's power; shift 0.35% VDD, 0.28% VSS at 24.2 mW | sign-off, clean_03, 11547ab (func and the shift variant) |
| Top outline | at most 75,000 um2, 1.5 times as tall as wide | 223.4 x 335.1 um (74,854 um2, 1.4999) | sign-off goals and own check, clean_03 |
| Plain channels | at most 12 um | bank 0.02 um (edge_gaps_02); top 4.32 um (clean_03) | own check |
| DRC and LVS | no error beyond a stock block's | bank: sign-off passed both (edge_gaps_02); top: sign-off passed both on clean_03, whose GDS breaks V7.AUX.1 at PUB 3's south edge, outside sign-off's windows (run grid_01); no top of main | sign-off |
| Metal gaps at short edges, whole die | the rule manual's M1-M3 S.2 to S.5 and M8-M9 S.2, S.3 | bank's final GDS: no gap under the manual's spacing between polygons or inside one; top's grid (M8, M9) at the floorplan of main, on the final bank's abstract: none; no routed top of main | own check edge_gaps, run edge_gaps_02 |
| Grid vias, whole die | no fault of the kit's rules | own check: each cut of V4 to V8 inside both metals and at least 11 nm (V8 20 nm) from their line ends. Bank's final GDS: 50,114 cuts, no fault; top's floorplan of main on the final bank's abstract: 2,899,825 cuts, no fault; no routed top of main | own check via_enclosure, run edge_gaps_02 |
| Flat timing | slack at SS and FF, func and shift | setup +20.4 ps at SS in func, +400.7 ps in shift; hold +1.4 ps at FF in func and in shift, +7.7 ps at SS | own check, clean_03 |
| Hit throughput | at least 4.0 updates per cycle | 4.000 | testbench run workload, in the sign-off of clean_03 |
| One vertex | at least 0.333 updates per cycle | 0.3333 | testbench run vertex, in the sign-off of clean_03 |
| Miss latency | at most 10 cycles | 10, the worst of 9 with an invalid way to fill and 10 with a valid victim in all 16 bank and lane cases (16 before the T6 change), and 10 in the 16 cases of a fifth line right after a hit on each way of another set | testbench run latency (the figure of the goal, all cases), own check victim_latency, RTL of 6ee6d65 |
| Cells, top's own | 43,000 (estimate derived again from its state bits) | 47,601 placed (+10.7%), 35,411 synthesized; 134,541 placed at both levels with four banks, against the requirements' about 112,000 | own check, clean_03 |
| SLVT share | at most 28% of cells | 8.6% of the cells of both levels | own check slvt_share, clean_03 |
| Hold buffers | under 10% of cell area | 6.50% of the cell area of both levels | own check hold_buffers, clean_03 |
| Clock skew | 100 ps per domain and phase | clk 85 ps flat at SS (18,058 registers, the banks' included); clk_axi 8 ps (47 registers); shift_top 81 ps; shift_bank0 to 2 47 ps, shift_bank3 51 ps (at FF); the shift phase generator's 9 flops, shown from the netlist to join no other register, a group of their own at 11 ps | own check, clean_03 |
| Shift phase spacing | at least 1.5 ns | least gap 1,796 ps at SS, `shift_bank0` to `shift_bank1` | own check shift_phases, clean_03 |
| Scan chains | at most 800 flops, within 10% | 26 chains of 688 to 702 flops (2.0% apart), stitched by region; shift simulation of all 26 on the final netlists passes (18,104 bits), and its capture is the same in both phases of `clk_axi_phase` | own checks, clean_03 |
| Mutants | 26 of 30, 14 of 20 | bank 100% and 95% of control mutants in edge_gaps_02's sign-off (30/30 and 19/20 in clean_03's), top 30/30 and 19/20 (clean_03); a mutant outside the draw that inverts the B3 hit term of the victim-read check (`b3_hit & (b3_set == b2_line[...])`) passed all twelve runs of the testbench of 268bb9d, and fails the latency run of main (16 cycles in each bank, in the case after a hit on the victim's way) | sign-off, clean_03 (RTL of 6ee6d65); the testbench's latency run |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off: bank edge_gaps_02, top clean_03 |

## RTL freeze

The RTL was frozen at commit 2153aef. The top's first clock tree called for
one change: the miss arbiter offers `miss_ready` from registers only,
because one bank's `miss_valid` reached another bank's `miss_ready` in the
same cycle (setup -199 ps at SS, run top_cts_01); the miss latency went from
8 to 9 cycles. The review of the late architecture changes called for a
second (row T6): a miss with a valid victim took 16 cycles because its
victim was read only once it headed the request queue. The bank now reads
the victim in the miss's own B3 cycle when the miss is alone in the queue,
the writeback buffer is free and no older update in B4 to B8 writes the
victim way (runs/t6_victim_read.rst), and a request leaves after 10 cycles.
That uses the spare cycle of the plan's latency table. The bank grew by 117
flops. The third change is in the top's clock control: the AXI clock gate's
test enable was the scan enable, so in a capture period the gate passed
`shift_top` only if its latch saw `clk_axi_phase` high, which in one phase of
the chip's divider it never did. It is now `test_mode`, as the plan states,
and the testbench's shift run and the own shift simulation check one AXI
clock edge for each `shift_top` edge in capture, in both phases.

## Status

Closed:

- Specification (doc/), with the interface, the plan, the protocol chapter,
  the integration notes and the design review table, including the rules of
  review rows T1, T2, T3, T5 and T7 and both resets after a test session.
- Protocol and pipeline models (`make model`, outside CI), both passing
  (pipeline 2,234,523 states with the B3 victim read).
- RTL of both levels at full size with the three changes after freeze, and
  the self-checking testbench with its Python reference model, with
  mutants and 100% line and branch coverage in CI. The testbench run
  latency takes the worst of the invalid-way and valid-victim cases as the
  figure of the goal `bench_miss_latency_cycles` (10 cycles; a valid-victim
  case one cycle longer fails the bench and the goal), with valid-victim
  cases right after a hit on each way of another set, and the shift run
  checks one AXI clock edge for each `shift_top` edge in capture, in both
  phases of `clk_axi_phase` (it fails on the RTL before 6ee6d65).
- The bank's flow and layout (run edge_gaps_02, flow of commit 24a8256,
  from an empty build folder): outline at RTL freeze, an SRAM power grid,
  a balanced clock tree, the rule manual's M1 line-end spacing and V1 pads
  inside the cells' pins, routed to GDS with 0 violations, timing ECO on
  the routed database, views one corner a session with a 320 ps slew limit
  on every data input, and SIGNOFF PASS (29 checks, the record's 25
  figures within their bounds). The own checks edge_gaps and via_enclosure
  pass on its final GDS, as do its utilization, channel and cell-count
  checks.
- The AXI clock gate's test enable is `test_mode`, and the AXI registers
  capture once per `shift_top` edge in either phase of `clk_axi_phase`: the
  own shift simulation on clean_03's final netlists captured the same 9,035
  of 18,304 bits with `clk_axi_phase` low and high, the AXI gate passing
  every `shift_top` edge.
- The shift constraints time the AXI registers on `shift_top` (commit
  1850274): on the routed top of clean_03, a scan path into
  `u_axi_regs.command_seen[2]` read "No paths found" before and +39.2 ps of
  hold at FF after, and 189 AXI flops were timed in shift. Sign-off's shift
  mode on the final top meets setup and hold (+398.4 and +1.4 ps).
- Slew at the bank inputs: the bank views limit every data input to
  320 ps, so sign-off's electrical check at each corner and mode reads the
  wire into each bank pin; on clean_03's final top no pin is over, and a
  session of the closure ECO's scripts read the 1,588 bank input pins at
  113.6 ps at worst at SS (`u_bank0/scan_in[3]`) and 83.6 ps at FF.
- The own check hold_buffers counts the hold cells of every stage, the
  closure ECO's `fix_hold_<N>` included (6.50% of the cell area of both
  levels on clean_03).
- Own checks that stand for targets the command does not measure, each seen
  to fail on a bad input: the 19 of clean_03's time pass on its final
  databases; via_enclosure and edge_gaps, added since (section
  Sign-off), pass on the top's floorplan and the bank's final GDS of
  main, and have read no routed top of main.
- The views' writer (flow/scripts/views.tcl, scripts/view_tables.py and
  scripts/view_check.py) writes both levels' views one corner a session:
  each output's clock-to-output arc gives the timer's latest arrival in the
  slow and typical views and its earliest in the fast view, each input's
  constraints are tables over its slew from the derated timer, and each
  view is timed back as one cell against the detailed timer.
- Hand-off (`make handoff`) from the final databases: 56 files under build/handoff/, with the top's own views of clean_03 at SS, TT and FF (each timed back as one cell). Its top GDS was clean_03's, with the grid fault under PUB 3.

Open, each listed with its figure in signoff/pending where the command or
an own check judges it:

- The top's layout on main's flow: its build on the bank's views of run
  edge_gaps_02 had reached synthesis when these lines were written, so
  the top is not laid out with the grid's via fix, the M1 line-end rule or
  the via-in-pin setting, and neither via_enclosure nor edge_gaps has read
  a routed top. The last finished top, clean_03's (runs/clean_03.rst),
  breaks V7.AUX.1 under PUB 3 and comes from the flow before both M1
  fixes; the top's rows in the table are its figures.
- Sign-off's DRC reads a sample of a large die's windows (a 'tool:' row,
  via_enclosure); the own check via_enclosure reads every cut of V4 to V8
  over the whole die, and `make signoff` also runs the top's DRC on a
  second draw of windows (`--seed 1`).
- Sign-off's DRC deck drops the rule manual's spacing where a short metal
  edge meets a longer one (a 'tool:' row, edge_gaps); the own check
  edge_gaps measures those gaps over the whole die, between polygons and
  inside one, and passes on the bank's final GDS.
- The bank's shift-mode power in sign-off (a 'tool:' row; on the bank of
  edge_gaps_02 the variant again ended SIGNOFF PARTIAL with the same
  message); the own check shift_power stands in, and has not read the bank
  of main, since it simulates the bank inside the top (on clean_03's bank
  3.65 mW, drop 0.090% VDD and 0.096% VSS against 0.8%). Under `--release`
  the bank's shift variant ends in SIGNOFF FAIL on power and ir for this
  reason.
- No release has been cut from clean_03; doc/release.rst describes releases
  1.0 and 1.1, neither signed off.

Known weaknesses:

- The shift constraints hold `test_mode` at 1 on every load of its net but
  the AXI clock gate's test enable, which they leave free so that the timer
  passes the rising edge of `shift_top` to the AXI registers. They find the
  loads by walking the net's buffers with OpenSTA's cell properties
  (`is_hierarchical`, `is_buffer`); another timer needs its own way to the
  same pins.

- The views that the top of release 1.0 (top_eco_04) was built on gave each
  bank input one scalar setup and hold constraint, written without the
  constraints' derates and at an ideal input slew: on the bank's
  `miss_ready` the slow view's setup was 317.7 ps, where the derated timer
  gives 350.4 ps. The top's flow and its own check time both levels flat for
  this. The views' writer on main now gives each input's constraints as
  tables over its slew from the derated timer (commit 273c0cc); the top built
  on those views is run top_route_04.
- The bank views of release 1.1, which the top's flow and its sign-off
  read, moved each output arc to the timer's arrival at 5 fF, but a timer
  that reads them adds the pin's own capacitance (the wire inside the
  bank) to that load: the bank's outputs arrive up to 88.5 ps late at SS
  and 40.2 ps late at FF (`wb_line[11]`, 34.7 fF; 22 outputs over 10 ps at
  FF), found by timing the views back as one cell (run top_views_01). At
  the top that is pessimistic for setup and optimistic for hold on paths
  from the banks. The top's flat timing reads both levels' netlists and
  extraction, not the views, and gives hold +3.4 ps at FF on top_eco_06.
  The writer on main moves the arcs at the load plus the pin's capacitance.
  In the top's wires no view matches flat timing (a Liberty view cannot
  hold the wire inside the bank in series with the top's): on the release
  1.1 top, main's views read setup up to 20.3 ps more optimistic than flat
  timing at SS (871 endpoints over 1 ps) and hold never more than 0.8 ps
  more optimistic at FF, where release 1.1's read hold up to 19.3 ps more
  optimistic (run top_views_01). Across the bank pins the top's flow
  therefore rests on flat timing (`make top-hold` and the own check
  flat_timing).
- The top's own views are checked at the constraints' input slew (5 ps) and
  load (5 fF); elsewhere they follow write_timing_model's slopes, which the
  check does not read. An input that drives nothing (37 AXI data, address
  and strobe bits) or that the constraints hold (scan_clk) gets no
  figures: the timer gives such a pin a slack with no path behind it. The
  resets' setup arcs hold the clock's latency, while the constraints give
  the resets a maximum delay that ignores it, so their slack in the view is
  400 to 660 ps larger than in the block's own timing.
- The top's hold margins at FF are thin: +1.4 ps in both modes in sign-off
  on clean_03 (the upper writeback stage into the east stage), since the
  hold trim stops at 1 ps in the top's own view, which equals sign-off's
  here. Its setup margin at SS is 17.1 ps (the miss arbiter into bank 3's
  `miss_ready`).
- The hold trim brings capture edges forward by faster clock buffers, some
  high in the tree (`clkbuf_1_1_0_clk_top`, `clkbuf_1_1_1_clk_top`), which
  moves every register below them. Its sessions judge each swap at FF in
  the mode of the session over all endpoints, the other mode's FF in the
  next session and functional setup at SS in the guard; shift setup at SS
  and the typical corner only in the checks after it (sign-off read them
  met). Its flat targets come from the closure ECO's result, and it does not
  time both levels flat again after its swaps; the own check flat_timing
  does, on the final databases. Two of its swaps give existing clock gates
  a faster Vt (RVT to LVT), which the flow's own repairs, barred from ICG
  cells, never choose.
- The hold stage only slows the cells of a data path, so it leaves a miss
  whose cells already have the slowest Vt (65 endpoints under 0 after it on
  clean_03, in its own view); the closure ECO repairs the shift mode only.
  The hold trim, last, mends both.
- The ECO balances a cloned partition clock mux's shift clock against its
  clk input at the slow corner only, by the lags at the mux's inputs, which
  the repair session, timing func, reads for both (on top_eco_05 the shift
  clock's shortfall read 54.8 ps at the inputs and 46.3 ps at the output). On
  clean_03 the own check clock_skew reads shift_top at 81 ps at SS and clk,
  which the clone's tree was balanced for, at 85 ps, with 15 ps left to the
  limit.
- Sign-off takes each bank's power for the top from the bank's latest full
  run on the same GDS under build/signoff, and its levels check reads that
  run too. A run of the bank's shift variant placed there (which has no
  power figure) made the top count the banks at 0 mW (35.3 mW in all) and
  fail levels; `make signoff` writes the variant's power run into
  build/signoff/vce_bank_shift_power, which is not a full run, and the top's
  final runs here had no run of the bank's shift variant beside them.

- Two of the top's mutants cannot be seen at the ports in RTL: a clock
  gate's test enable held at 0 (the bank's RTL has no scan path, and a core
  reset clears the row that stops capturing; only the own shift simulation
  on the stitched netlist would show it), which sign-off set aside in
  clean_03's draw (30 of 30 caught without it), and the core reset
  synchronizer's second stage in PUB 0's append register (its input is
  cleared by the same reset within the minimum length), which survives
  (19 of 20 in control logic). Port traces of the
  whole shift and resets runs are identical with and without each. In the
  bank, the reset of the new `buffer_loading` register survives: its input
  is 0 from the second reset edge, so no test can see it.
- The B3 victim read leaves one edge in which the request is out and
  `wb_valid` does not yet show the victim. It is safe because a younger
  request of the victim's line reaches `miss_valid` no earlier than that
  edge; the argument was checked by reasoning, a probe over 28 runs and the
  bench, not by a model, since both models read a victim in one step.
- The plan's spare latency cycle is used: a register between a bank and the
  miss arbiter would make the valid-victim case 11.
- The power files add the plan's SRAM figures (1.5 mW a 128x64 macro in
  func) on top of the kit's views, which already carry the clock pins'
  internal power (about 4.4 mW a macro on the workload), so part of the SRAMs'
  power is counted twice and the drop figures err high.
- The corrected estimate of the top's cells is calibrated on its own
  synthesis (cells per state bit), so the own check bounds later growth
  rather than predicting the count.
- The bank's views hold each data input to the cells' 320 ps slew limit
  (scripts/view_tables.py), so the top's repairs and sign-off's slew check
  at each corner and mode see the wire into each bank pin; the top's ECO
  reads copies that hold them to 100 ps. The pins' own figures on the final
  top (113.6 ps at worst at SS) come from a session outside the flow, not
  from a report that the flow writes.
- The bank's views give each output's delay at the constraints' load of
  5 fF as the timer reads it, and keep write_timing_model's slope away from
  it; their output transition tables are left as written, so the slew at a
  bank pin that drives a long wire inside the bank is read low at the top.
  The fast view times setup from the earliest path.
- The ECO's incremental route restarts the router over the whole block
  (5,434 violations after the first pass at the top for 457 changed nets),
  and can stop on a scan pin without an access point on a net that the ECO
  did not touch; it then starts again from the repaired database with that
  net unrouted. That routed the bank clean at the second attempt twice and
  at the third once (edge_gaps_02, with V1 pads held inside the pins), and
  the top at the fifth (top_eco_01), but stopped in all three attempts of
  top_eco_02, each time in the third pass. The cause is not found: the pin
  access gives each of those pins an access point. The top's ECO therefore
  routes every net again from the repair session's guides
  (flow/vce_top/eco_unroute.tcl), which is not an ECO route of the changed
  nets alone and costs a full detailed route (about two hours). With V1
  pads held inside the cells' pins a pin has fewer access points; whether
  that makes the top's routes, whose ECO route has one attempt, stop more
  often is not known, since no top has been routed with it.

- The own check via_enclosure asks more than the kit's rules: they want a
  cut's enclosure on two opposite sides, and it also wants the enclosure at
  every line end of both metals, so that it sees the grid's via arrays that
  sit flush with a stripe's end as well as those that stand out. It reads
  layers M4 to M9 only, and data type 0 of each. A router via at a line end
  has exactly the enclosure (11 nm in the platform's vias), so a routed
  layout's signal vias pass only if the router keeps that; the bank's
  routed GDS passes, and no routed top has been read yet. CI reads the top's grid at its floorplan, on the placed
  bank's abstract.
- The own check edge_gaps measures, on M1 to M3, M8 and M9, only the rule
  manual's spacing rules that depend on the lengths of short edges (M1-M3
  S.2 to S.5, M8-M9 S.2 and S.3), between facing parallel edges, both
  between two polygons and inside one (notches); the side-to-side rules,
  the corner-to-corner rule (M1-M3 S.6) and the width rules of M8 and M9
  (S.4 to S.8) are left to the deck, which was not audited for them.
- The top's grid script removes a via array only where both of its wires
  are the net's own special wires; arrays onto macro pins (V4 on the PUB
  macros' M4 bars, V6 on the banks' M6 straps) are left to the own check.
  Each removed array leaves the stripe's end beyond its last via as a stub.
- The testbench cannot see which way a line takes. The latency run's
  cases after a hit cover every way of the hit set, but rely on the four
  fresh sets, filled in the same order from the same state, having the same
  victim way; a bank that allocated differently from set to set could leave
  the case that hits the victim's way untried, without a failure.
- The floorplan script (scripts/check_floorplan.py) reads one level's
  netlist. On the top's placed database its scan/chains item fails (42
  chains of 1 to 688 flops, run clean_02), since 16 of the chains run inside
  the banks, which it does not read; the top's chains are judged by the own
  check scan_chains on both levels' netlists, and `make ci` runs the script
  on the bank only.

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
   --early` on its netlist;
4. the top's floorplan on the same views, and the own checks via_enclosure
   and edge_gaps (M8 and M9) on its power grid (`make ci-top-grid`).

It ends with a line `ci: N passed, N failed`. From a fresh clone with an
empty build folder, an empty HOME and an empty environment apart from PATH,
on 3 of this machine's cores, it took 33 minutes and ended `ci: 4 passed,
0 failed` (commit 2bd4798); on commits 273c0cc, 0e64582 and 9365b91, on 3
cores beside a detailed route of the top, it took 51, 45 and 56 minutes and
ended the same; on commit df30a6a, whose early check of the top reads bank
views from the new writer (each timed back as one cell), 28 minutes beside
the bank's ECO, with the same line; on commit 03377d4, which adds the
closure ECO, 25 minutes beside the clean-checkout `make signoff`, and on
commit 24677a4 (its full route), 26 minutes beside that stage's route, and on
commit 8fff25d (the signed-off top of clean_03), 34 minutes beside a
sign-off run of the top's shift variant, with the same line. On commit
e832c04, which adds the fifth step, it took 59 minutes beside a detailed
route of the bank and ended `ci: 5 passed, 0 failed`, and on commit 8f8a066,
which adds edge_gaps to that step, 58 minutes beside the bank's detailed
route, with the same line, and on commit 24a8256, on which edge_gaps
judges notches too, 64 minutes beside the bank's detailed route, with the
same line.

## Sign-off

`make signoff` runs outside CI. It builds both levels from the committed
files to GDS (a stage is redone when the content of its inputs changes),
runs the bank's timing ECO (`make bank-eco`, a flow variant whose results
sit in eco/), writes the bank's views for the top from the ECO's result one
corner at a time, then runs `signoff run` on each level with functional
power and drop, the shift mode's power and drop as a variant (`-D
power=shift -D variant=-shift --only power,ir`), the top's DRC once more on
another draw of windows (`--only drc --seed 1`), and the project's own
checks (`python3 signoff/checks/run_all.py`: flat timing, chain map and
lengths, shift simulation, four-state simulation, SLVT share, hold buffers,
utilization, outline, channels, cell estimates, clock skew, phase spacing,
the bank's shift-mode power and drop, and via_enclosure and edge_gaps on
each level's final GDS). Both levels' global route stage adds the rule
manual's M1 line-end spacing to the database before pin access
(flow/scripts/m1_line_ends.tcl), so that the router keeps its V1 pads
25 nm from a pin's side and 31 nm from a pin's end, and puts a V1 pad only
inside a cell's M1 pin (VIA_IN_PIN_MIN_LAYER and VIA_IN_PIN_MAX_LAYER in
each level's route.mk, passed to the ECO and closure routes too). The
top's floorplan removes every grid via array whose cuts come closer than
the rule's enclosure to a stripe's end or stand out of a strap
(flow/vce_top/pdn_vias.tcl, after pdngen). The top counts each bank at the
power of the bank's own full sign-off run in func, and in shift at the
figure of the own check shift_power, which `scripts/bank_shift_power.py`
writes into build/power/ between the two levels' runs. The ECO's repairs
and its route run in separate sessions (flow/scripts/eco_timing.tcl and
eco_route.tcl), and the bank's route starts again from the repaired database
when the router stops at a pin without access. At the top, a session between
them unroutes every net and keeps the guides (flow/vce_top/eco_unroute.tcl),
so that the top's ECO route is a full route. `make top-eco` runs the same
scripts on the routed top, after the top's own edits (flow/vce_top/
eco_grid.tcl redraws the M9 straps at 2 um, eco_clock.tcl buffers the shift
phase generator's clock), and its sessions read copies of the bank's views
that limit each bank input to 100 ps, and a last session takes back any Vt
swap that leaves a cell with less than 5 ps of hold
(flow/scripts/eco_hold_guard.tcl). `make top-hold` then times both levels
flat (scripts/flat_vt_eco.py, the same session as the own check
flat_timing, on the flow's own netlists and extraction) and gives the top's
cells on flat setup paths under 10 ps the next faster Vt, taking back any
that lowers a hold path under 5 ps at FF (flow/scripts/flat_vt_swaps.tcl);
then it gives cells on the worst path of each hold miss that the ECO
leaves the next slower Vt of the same cell (flow/scripts/eco_hold_vt.tcl,
results in eco_hold/). Neither changes a wire, since each Vt pair has one
footprint. `make top-fix` then works on the routed top in the shift mode,
which no repair before it times: with the sign-off constraints and the fast
corner alone (with both corners loaded, the shift phases mix their
latencies), it lists the hold misses, gives each a delay cell on the most
upstream net whose functional setup slack at SS has room
(flow/scripts/fix_find.tcl, fix_slack.tcl, fix_edit.tcl), mends slew with
repair_design at SS, checks functional setup at SS again (fix_place.tcl),
and, where that left a net without its wire, routes the top again on the
global route's guides (fix_route.tcl, results in eco_fix/), since a route of
the changed nets alone restarted the router over the whole top and stopped
on scan pins without an access point; where nothing was unrouted, the hold
stage's route stands. Neither the hold stage, whose swaps only slow the
cells of a data path, nor the closure ECO, which repairs the shift mode,
mends a functional hold miss at FF on a path whose cells already have the
slowest Vt, such as the short paths from the banks' outputs into the top's
registers. `make top-trim` therefore follows with Vt swaps only, which change no wire
(flow/scripts/trim_swap.tcl, results in eco_trim/): for each endpoint under
1 ps of hold at FF, a slower Vt on a cell of its data path or a faster one
on a buffer or clock gate of its capturing register's clock path, kept only
where the endpoint gains and no other endpoint falls under its goal. It
takes the functional mode with goals from the flat timing of both levels
(scripts/flat_hold_targets.py: the top's endpoints that flat timing reads
under 1 ps, which the top's own timing, reading the banks by their views,
does not see), then the shift mode, then the functional mode again, and a
setup guard at SS takes back any swap that the worst setup path owes its
loss to (flow/scripts/trim_setup.tcl). Its result is the top's final
database. The ECO ran on the
top of top_route_03 (runs top_eco_02 and top_eco_03) and before that on the
top of top_route_02 (run top_eco_01, before the hold guard), where its
route finished at the fifth
attempt. `make handoff`
runs `scripts/handoff.py`, which collects under build/handoff/ the top's GDS
with the final bank merged in, the netlists, the LEF and Liberty per corner
of both levels (`make bank-abstract` and `make top-abstract`: flow/scripts/
views.tcl, one corner a session, scripts/view_tables.py and scripts/
view_check.py), SPEF per
corner, SDC per mode (also as sign-off resolved it), the timing, power and
drop reports of the sign-off runs and the chain map, and fails naming
whatever is missing. Only SIGNOFF PASS from `signoff` is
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
