Dunsmuir-VCE integration notes
==============================

Dunsmuir-VCE is delivered as one hardened block, ``vce_top``, with its four
bank partitions (``u_bank0`` to ``u_bank3`` of ``vce_bank``) placed inside.
The chip sees only the top's pins: the update lanes on the west edge, the
memory fabric's channels at mid-height of the east edge, and the clocks,
resets, AXI4-Lite registers and test ports on the north edge. The ports and
their protocols are specified in Dunsmuir-VCE interface. These notes give
what the chip must provide around the block, and what the hand-off views
contain and leave out.

Clocks
------

``clk`` is the core clock. It runs at 800 MHz in both modes, in test mode
too, because the shift clocks are made from it. The block is signed off with
40 ps of setup uncertainty on ``clk`` in ``func`` and 300 ps on the shift
clocks in ``shift``, and 10 ps of hold uncertainty in both, so the jitter of
``clk`` at the pin must fit within these.

``clk_axi_phase`` comes from the chip's 400 MHz divider. It is high in the
``clk`` cycle that ends on a rising edge of the chip's 400 MHz clock, and the
block uses it to gate ``clk`` into ``clk_axi``, so the AXI4-Lite ports run in
step with the chip's 400 MHz clock. It must toggle every ``clk`` cycle from
the cycle in which an AXI request is offered until the edge that takes its
response, and while either reset is asserted; otherwise it may be held low.
It toggles through the resets because the AXI domain keeps its clock through
a core reset and synchronizes its own reset on ``clk_axi``. The divider must
therefore not be reset by the block's core reset.

Shift clocks
~~~~~~~~~~~~

In test mode the TAP must provide ``scan_clk`` at exactly one eighth of
``clk``, locked to it with rising edges aligned. It is high for four ``clk``
periods and low for four, and both of its edges must lie within 0.3 ns of a
rising ``clk`` edge at the pins. The simplest source is the chip's PLL with
``scan_clk`` as its reference. ``clk`` keeps running at 800 MHz for the whole
test session, and its duty cycle must stay between 40% and 60%, because the
shift phases are made from both of its edges and an error in its high time
shortens every other gap between phases.

The block samples ``scan_clk`` on the falling ``clk`` edge that follows each
aligned rising edge by 0.625 ns, and steps it down a chain of flops on both
``clk`` edges. This gives five shift clocks. Each has the period and the
50% duty cycle of ``scan_clk`` and rises a fixed time after its rising edge,
before the insertion delay of its own tree.

================  ============================  ====================
Shift clock       Registers                     After ``scan_clk``
================  ============================  ====================
``shift_top``     the top's own, AXI included   0.625 ns
``shift_bank0``   ``u_bank0``                   2.5 ns
``shift_bank1``   ``u_bank1``                   4.375 ns
``shift_bank2``   ``u_bank2``                   6.25 ns
``shift_bank3``   ``u_bank3``                   8.125 ns
================  ============================  ====================

The phases follow each other at 1.875 ns (three ``clk`` half-periods), and
the gap from ``shift_bank3`` to the next period's ``shift_top`` is 2.5 ns, so
every gap is above the required 1.5 ns at any corner. The gaps are measured
at the outputs of the partition clock muxes, so the trees below them are not
included, and the least gap on the routed top of run top_eco_06 was
1,736 ps at SS, from ``shift_bank1`` to ``shift_bank2`` (own check
shift_phases; 1,773 ps on top_eco_04). A capture cycle clocks the partitions once each, in the order of
the table. The derivation is in Dunsmuir-VCE plan, section Shift phases and
gaps.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. They may be
asserted and released in any order and independently. Each is synchronized
inside by two flops of its own domain, so the clocks of its domain must run
while it is asserted.

==============  ===================  ====================================
Reset           Minimum length       Clocks that must run
==============  ===================  ====================================
``rst_n``       32 ``clk`` cycles    ``clk`` and ``clk_axi_phase``
``axi_rst_n``   16 ``clk`` cycles    ``clk`` and ``clk_axi_phase``
==============  ===================  ====================================

These are the lengths of Dunsmuir-VCE interface, section Resets, which also
gives what each reset clears and when the ready outputs rise again. The
reset ports reach only the first stage of their synchronizers, within one
``clk`` period of the pin, and have no hold requirement.

The memory fabric must reset its port to the block with ``rst_n``. It
discards all outstanding requests and fills, restores its credit counts, and
must have finished when ``rst_n`` rises. Every test session must end with
both resets, as described under Test access.

Memory fabric
-------------

The three east channels carry no ready signal. Every transfer (a request or a
beat) needs one credit, and every cycle in which a credit port is high
returns one, so credits may come back in consecutive cycles. After every
core reset both ends start from the initial counts of Dunsmuir-VCE
interface, section Credits, which are 8 requests, 8 writeback beats and 4
fill beats. The block relies on the fabric for these rules:

* It never holds more credits than the initial count.
* It returns a request credit once it has taken the request.
* It returns a writeback credit only once the beat is visible to every later
  request of that line, and returns writeback credits in the order of the
  beats.
* It sends a fill beat only while it holds a fill credit. The block returns a
  fill credit when it has moved the beat from its fill buffer into a bank.
* It sends a fill only for a request that it has received, exactly once, as
  two beats (first, then last) carrying the request's tag. Beats of different
  fills may interleave.
* It resets its port with ``rst_n`` as described above.

The request and writeback channels may be independent inside the fabric. The
block never requests a line whose writeback is unfinished, that is, whose last
writeback credit has not returned, and the two beats of one writeback leave in
consecutive transfers.

Test access
-----------

``test_mode`` is held at 1 for a whole test session and at 0 otherwise. In
``func`` the test inputs, ``scan_clk`` included, must be held low, and
``scan_out`` is 0.

The block has 26 chains, 10 in the top's own logic and 4 in each bank, each
between its own ``scan_in`` and ``scan_out`` bit. It retimes every ``scan_in``
and ``scan_en`` on ``shift_bank3`` and every ``scan_out`` on ``shift_top``.
Both inputs are therefore delayed by the same one ``scan_clk`` period, and the
tester can drive them as for a direct chain. A chain of L bits is loaded in L
``scan_clk`` periods with ``scan_en`` high, and one period with ``scan_en`` low
captures.

``scan_in`` and ``scan_en`` must be stable from 4 ns after a rising edge of
``scan_clk`` until the next rising edge. ``scan_out`` settles at most 6 ns
after a rising edge, so the tester can strobe it in the last 4 ns before the
next one.

A test session leaves shifted data in every register of the block, the reset
synchronizers, credit counters, MSHRs, valid bits and CTRL included, and the
functional outputs show such data for the whole session. The session must
therefore end with both resets before the block is used again. The tester
holds ``scan_en`` and ``scan_clk`` low and returns ``test_mode`` to 0. The
chip then asserts ``rst_n`` and ``axi_rst_n`` for at least their minimum
lengths with ``clk`` and ``clk_axi_phase`` running, and the fabric resets its
port with ``rst_n``, which also drops anything that it took from the block's
outputs during the session. The lengths count from the first ``clk`` cycle
with ``test_mode`` at 0, because the reset synchronizers are clocked through
the partition clock muxes, which pass ``clk`` only then. The lanes and the
AXI master may start once the resets have been released, as after any reset.

The kit's scan flops have only an inverting output, so a chain may return
``scan_in`` inverted. The chain map gives each chain's length with both
retiming bits counted, and its parity. On the routed top of run
top_eco_06 the chains hold 688 to 702 bits. The map that comes with the
views is generated from the delivered database and is the one to use.

=================  ==============================================================
Column             Contents
=================  ==============================================================
``chain``          chain number, the bit of ``scan_in`` and ``scan_out``
``partition``      ``top`` or the bank instance whose flops the chain holds
``phase``          shift clock of the chain's flops
``length``         bits from ``scan_in`` to ``scan_out``, retiming bits included
``parity``         1 where ``scan_out`` returns ``scan_in`` inverted
``bank_scan_in``,  the bank pins through which a bank chain passes
``bank_scan_out``
``in_phase``,      shift clocks of the retiming bits at the two ends
``out_phase``
=================  ==============================================================

Port timing
-----------

Each budget is the part of the clock period that lies outside the block. It
counts from the mean arrival of the clock at the block's registers, so the
clock insertion delay is the block's own and the Liberty view includes it in
its arcs. The minimum delay is 0 on every port. Every port is timed with a
BUFx4_ASAP7_75t_R driver and a 5 fF load, and setup and hold are signed off
at SS and FF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 12 12 12

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Modes
   * - update lanes
     - ``up_valid``, ``up_data``, ``up_ready``
     - ``clk``
     - 500 ps
     - 750 ps
     - both
   * - line requests
     - ``mem_req_*``
     - ``clk``
     - 600 ps
     - 650 ps
     - both
   * - fills
     - ``mem_fill_*``
     - ``clk``
     - 600 ps
     - 650 ps
     - both
   * - writebacks
     - ``mem_wb_*``
     - ``clk``
     - 600 ps
     - 650 ps
     - both
   * - registers
     - ``axi_*``
     - ``clk_axi``
     - 1,250 ps
     - 1,250 ps
     - both
   * - AXI phase
     - ``clk_axi_phase``
     - ``clk``
     - 500 ps
     -
     - both
   * - test
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``scan_clk``
     - 4 ns
     - 4 ns
     - ``shift``
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     -
     - both

In ``shift`` the functional ports keep their budgets against ``shift_top``,
which clocks the top's own registers, so the chip may drive them from its own
scan chains during a test. The budgets of ``up_ready`` and ``clk_axi_phase``
are derived in Dunsmuir-VCE plan, section Port budgets.

Placement and supply
--------------------

The outline is 223.4 by 335.1 um, 1.5 times as tall as wide. The update pins
are on the west edge and the east channels at mid-height of the east edge,
on M4 and M6, and the north pins on M5 and M7. The block uses every metal
layer, with signals on M1 to M7 and power alone on M8 and M9, and its LEF
view obstructs all of them over the whole outline, so chip routing must go
around it.

The block has one VDD and one VSS, both always on. It is fed from bumps alone.
The bumps stand on a 50 um checkerboard that covers the whole outline, in
columns at x = 41.692 + 50k um (k = 0 to 3) and rows at y = 25 + 50j um
(j = 0 to 6), measured from the outline's lower left corner. A bump is VDD
where k + j is odd and VSS where it is even, so VDD and VSS alternate along
both the rows and the columns, and each rail has 14 bumps. Three columns
cross the banks, one of them over their middle, and the fourth crosses the
east strip. The chip must place its bumps on exactly these sites.

Each bump's 16 um pad lands on the top's M9 supply straps of its own net,
which run north to south beside its column, on the west side for VDD and on
the east side for VSS. These M9 straps are the VDD and VSS pins of the LEF
view. The top's sign-off configuration gives each bump as feed points along
the strap under its pad (the sources of its power table).

The static drop is signed off from the bumps inward, banks included, and the
chip's own drop above the bumps is not part of it. The limit is 3% per rail
at 1.25 times the power of each workload, which is 2.4% at the power itself.
A bank takes 0.8% of it, measured from its M6 supply pins, and the top 1.6%,
from the bumps to the bank pins and its own cells, since the drops of the two
levels add. The workloads are the all-hit stream at four updates per cycle
(``func``) and a load of random data through every chain (``shift``). In
``func`` every 128x64 SRAM counts at 1.5 mW and every 32x46 SRAM at 0.6 mW,
and in ``shift`` each counts at 0.1 mW.

The figures measured so far are listed below, at the typical corner
(0.7 V). The top's figures count each bank at the power of its own run, since
the bank's views carry no power. They all rest on the SRAM power figures
above, so they are estimates. The kit's SRAM views already carry the
internal power of their clock pins, and sign-off adds the figures above to
it, so part of the SRAM power is counted twice and the drops err high. The
top's figures were measured on its final database, with the M9 straps of
2 um that the deck allows. At 1.25 times the power the drops scale to about
0.79% in a bank and 1.68% at the top (VSS), 2.47% in all against 3%.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 12 10 32

   * - Level
     - Mode
     - Power
     - Drop VDD
     - Drop VSS
     - Limit
     - Run
   * - bank
     - ``func``
     - 65.0 mW
     - 0.59%
     - 0.63%
     - 0.8%
     - bank_route_04, sign-off
   * - bank
     - ``shift``
     - 3.65 mW
     - 0.090%
     - 0.096%
     - 0.8%
     - own check shift_power on the database of bank_route_04
   * - top, banks included
     - ``func``
     - 295.1 mW
     - 1.06%
     - 1.34%
     - 1.6%
     - top_eco_06, sign-off
   * - top, banks included
     - ``shift``
     - 24.2 mW
     - 0.38%
     - 0.37%
     - 1.6%
     - top_eco_06, sign-off (shift variant)

Hand-off views
--------------

``make handoff`` collects the views from the final database of each level
(the bank after its timing ECO, and the top after its timing ECO and its
Vt-swap ECO) into build/handoff/. It fails, naming what is missing, when a view or
report is absent, older than its database, or from a sign-off run that judged
another database.

=====================================  ===================================================
File                                   Contents
=====================================  ===================================================
vce_top/vce_top.gds                    layout of ``vce_top`` with the final bank merged
                                       into its four instances
vce_top/vce_top.v                      netlist after scan insertion, with the banks as
                                       instances of ``vce_bank``
vce_top/vce_top_{SS,TT,FF}.spef        extracted parasitics of the top, banks excluded
vce_top/vce_top_{func,shift}.sdc       constraints of each mode, which call sign-off's
                                       own procedures, and beside them the same
                                       constraints as sign-off resolved them
                                       (``_resolved.sdc``), readable by any timer
vce_top/vce_top.lef                    abstract of the block: outline, pins and
                                       obstructions
vce_top/vce_top_{slow,typ,fast}.lib    timing models of the block at SS, TT and FF
vce_bank/                              the same files of the bank, and its abstract:
                                       vce_bank.lef (outline, pins, obstructions, the
                                       M6 supply straps as pins) and
                                       vce_bank_{slow,typ,fast}.lib, timing models at
                                       SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
                                       (0.77 V, 0 C)
chains/vce_top_chains.csv, .txt        chain map of the block, and of the bank alone
                                       in chains/vce_bank_chains.csv
LEVEL/reports/timing/                  worst setup and hold paths of each mode at SS
                                       and FF, from the sign-off run
LEVEL/reports/ir/                      static drop of each rail in each mode
summary.txt                            sources, worst slacks, power and drop against
                                       the limits (also at 1.25 times the power), and
                                       the chain count
SHA256SUMS                             checksums of every file
=====================================  ===================================================

To time the block flat, read both netlists, link ``vce_top``, and read the
top's SPEF and the bank's SPEF once for each bank instance under its path.

The views of both levels come from one writer, one corner a session
(``make bank-abstract`` and ``make top-abstract``: flow/scripts/views.tcl,
scripts/view_tables.py and scripts/view_check.py), which reads each port's
slack and arrival from the timer as properties of the port. The writer of
release 1.1's bank views searched each input's worst path instead, which
re-times the input's fanout; on the top (628 inputs) that ran 3 h 30 min on
one corner without finishing. The top's views in this hand-off were written
by the commands of ``make top-abstract`` on release 1.1's database (run
top_views_01); its bank views are release 1.1's, from the earlier writer
(see below). Inputs that drive nothing inside the block (AXI address bits
1:0, write data bits 31:2 and write strobes 3:1, which the register file
does not read) have no arcs, and neither has ``scan_clk``, which the
functional constraints hold low. The resets' setup arcs hold the clock's
latency, as write_timing_model writes them; the block's own constraints
give each reset a maximum delay of one period from its pin that ignores the
latency, and no hold check, so a chip that times the resets on the arcs
reads 400 to 660 ps more slack than the block's own timing. Each view is
timed back as one cell against the detailed timer at the constraints' 5 ps
input slew and 5 fF load: every input's setup and hold slack and every
output's arrival within 0.01 ps, the resets apart.

What the views model and leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views of both levels are written from the routed and extracted
database, one corner per session, with the functional constraints and undriven ports. They
model ``func`` only. Their arcs refer to ``clk``, apart from those of
``scan_out`` from ``test_mode``, and hold the clock tree's insertion delay,
which the clock pin also gives as its tree path. The AXI4-Lite
ports have their arcs on ``clk`` too, since ``clk_axi`` is a gated branch of
it inside, so the chip times them as paths of its 400 MHz clock, two ``clk``
periods long. The test ports' arcs are those of the functional mode, and
``scan_clk`` has none. Shift timing is given by the rules under Test access
and is checked by the block's own sign-off in ``shift``. The views carry no
power.

Each output has one clock-to-output arc per view; the top's ``scan_out``
pins also have their combinational arc from ``test_mode``, which is left as
written. write_timing_model's
tables leave out the wire inside the block between an output's driver and
its pin (at SS the bank's ``rpl_ready`` read 753 ps in its table and 866 ps
in the timer), and they follow the latest path only. Each output's delay
tables are therefore moved so that they give the timer's arrival (the
latest in the slow and typical views, the earliest in the fast view, which
serves hold) at the load that a timer reading the view sees when the
constraints' 5 fF hang on the pin: the 5 fF and the pin's own capacitance,
which write_timing_model gives the output pin (the wire inside the block,
up to 34.7 fF on the bank's ``wb_line[11]``) and a timer adds to the net.
Away from that load they keep the written slope, and the output transition
tables are left as written. Setup read at FF from the fast view is
optimistic, and is read in flat timing.

The bank views of releases 1.0 and 1.1, which the top's flow and its
sign-off read, moved the tables at 5 fF alone, so a timer that reads them
counts the pin's capacitance twice: in release 1.1's views the bank's
outputs arrive up to 88 ps late at SS and up to 40 ps late at FF (``wb_line[11]``; 22 outputs over
10 ps at FF), pessimistic for setup at the top and optimistic for hold.
The top's flat timing, which reads both levels' netlists and extraction,
does not rest on the views, and reads hold +3.4 ps at FF on the top of
top_eco_06. Each view is now timed back as one cell in a wrapper
(scripts/view_check.py): every input's setup and hold slack and every
output's arrival must equal the detailed timer's within 0.01 ps.

That holds at the constraints' 5 fF. Into a chip's wires a view cannot
hold the wire inside the block in series with them: in the top's own wires,
bank views of the current writer read setup up to 20.3 ps more optimistic
than flat timing at SS and hold up to 45.4 ps more pessimistic at FF (run
top_views_01). Paths that cross the block's pins should be timed flat, or
keep that margin.

write_timing_model writes each input's setup and hold constraint as one
number, timed without the constraints' derates (5% on cells and wires, 10% on
the SRAMs) and at an ideal input slew. On the bank's ``miss_ready``, whose
path inside ends at a clock gate's enable, that gave 317.7 ps of setup in the
slow view, where the derated timer gives 350.4 ps at 5 ps of slew, and the
top met its own view while flat timing missed (run top_eco_03). The views'
writer therefore writes each input's constraints again, as tables over the
input's slew (5, 20, 50, 100 and 200 ps), from the derated timer of the same
session: for the worst path from the input to a register, with the input
arriving at a and the path's slack s, setup is T - s - a and hold a - s, with
the clock's uncertainty left to the level above. Without the derates and at
an ideal slew the same sums give what write_timing_model wrote, at the
period of ``clk``, and the writer stops if any differs by more than 0.5 ps,
apart from inputs named as exempt: at the top, the resets' four setup
numbers, for the reason given under Hand-off views. The bank's views since
release 1.1 are written this way; the top of runs top_eco_03 and top_eco_04
was built on the scalar views, and its flow gave the paths into the banks
their Vts from flat timing instead.

The kit's SRAM macros have a typical Liberty view only, which is used at every
corner with twice the derate of the logic (10%). Every arc that passes an SRAM
pin, in the Liberty views and in the timing reports, is therefore an
estimate. The kit has no layout for these macros, so the GDS holds them as
empty cells and sign-off's DRC and LVS take them as their LEF pins.

The bank's LEF view gives each of its M6 supply straps as pieces 2.7 um
long, because sign-off draws a block's current at the middle of each pin
shape, and a whole strap would put a bank's current on one line across its
middle. The bank's database and GDS keep whole straps.

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. The top's timing reports time the banks through
their Liberty views, not flat. The power figures come from activity without
cell delays, so glitch power is left out.

Status
------

The bank and the top each end in SIGNOFF PASS on their final databases
(runs bank_route_04 and top_eco_06, release 1.1; release 1.0 was the top of
run top_eco_04). A ``make signoff`` from a clean checkout (run clean_01)
rebuilt the bank identically and signed it off again, and rebuilt the top on
the bank views of the current writer; that top is not signed off yet, and
its open items are listed in the README. The hand-off of 1.1 carried the bank's views but none of
the top itself; the top's views were written after it, from the same
database (run top_views_01, section Hand-off views). The design as a whole is not
signed off: the open items and their latest figures are listed in the
README's section Status and in the release notes. The drop figures above,
the chain lengths and the least phase gap come from the runs named beside
them, while the rules in these notes stay.
