clean_01: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit 8dcc453 with an empty build
folder, pinned to 12 cores (``FLOW_CPUS=0-11 SIGNOFF_CORES=8``), and was
started again on commit 92e4465 (documents only, so every stage kept its
key). It built both levels from the committed files, ran sign-off on each
level and the shift mode's power and drop as variants, and the own checks.

Bank
----

The bank's routed, final and ECO databases came out byte-identical with the
build of run bank_route_04; the synthesized netlist differs only in the
source paths of its attributes, and the global route's database differs in
its bytes (not traced) while the detailed route's is identical again. The views of the new writer were written from the ECO's
result, one corner a session, and each passed its check as one cell.

::

    SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record at 25 of 25 against bank_route_04's figures. The shift
variant's power and drop gave the 'tool:' row's message again (runs ending
at 23:16 on 2026-12-27, and at 00:22 and 05:06 on 2026-12-28).

Top
---

The top was rebuilt from synthesis on those views. In the flow's own view:

==============================  ==========  ==========  =======================
Stage                           Setup, ps   Hold, ps    Notes
==============================  ==========  ==========  =======================
tree                            .           repaired    4,084 hold buffers (2,892
                                                        in top_route_04)
global route, after repair      +4.6        repaired    no overflow; from
                                                        -40.9 ps, 573 hold
                                                        buffers (441)
detailed route                  .           .           0 violations in
                                                        1 h 25 min on 12 threads
ECO, after its repairs          +12.8       +5.0        from -9.2 and -16.6 ps;
                                                        188 hold buffers
ECO route (full, on guides)     .           .           0 violations in
                                                        1 h 17 min
hold stage                      +16.9       +3.5        no Vt swap asked for
==============================  ==========  ==========  =======================

The detailed route's violations after each pass were
``21468 4625 3540 145 18 6 6 0``, and the ECO route's
``22223 4372 3609 168 1 0``. The hold stage's flat timing (both netlists and
extractions) read setup +11.4 ps at SS and hold +1.2 ps at FF in func,
+292.1 ps and +3.5 ps in shift.

Sign-off of the top::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _48546_/A 0.3494 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.004765 ns (at least 0), up_valid[3] to u_axi_regs.increment[1]$_SDFF_PP0_/D; 5 of 23244 endpoints miss, by 0.01113 ns in all
    SIGNOFF FAIL vce_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the record among them (26 of 26 against
top_eco_06's figures). The shift variant's power and drop passed (24.2 mW,
0.33%).

=============================  =================  =================
Figure                         top_eco_06         clean_01
=============================  =================  =================
setup, func, SS                +8.6 ps            +16.8 ps
hold, func, FF                 +3.4 ps            +3.5 ps
hold, shift, FF                +3.4 ps            -4.8 ps
slew at SS                     282.9 ps at worst  349.4 ps (one pin)
power, func                    295.1 mW           295.0 mW
static drop, func              1.34%              1.34%
placed cells                   48,083             47,412
wire length                    486,000 um         482,829 um
=============================  =================  =================

The own checks gave 18 passed and 1 failed::

    FAIL  plain_channels/vce_top: 8 macros, widest channel without cells 90.82 um, limit 12 um; over it: 35.90 um north of u_pub0.u_chain_ram.u_macro; 35.90 um south of u_pub1.u_chain_ram.u_macro; 90.82 um north of u_pub2.u_chain_ram.u_macro; 90.82 um south of u_pub3.u_chain_ram.u_macro
    PASS  flat_timing: in ps func SS WNS 11.4 WHS 16.6, shift SS WNS 292.1 WHS 16.6, func FF WNS 352.8 WHS 1.2, shift FF WNS 508.3 WHS 3.5
    PASS  clock_skew: worst skew func clk 78 ps (18058 registers, SS), ... shift shift_top 58 ps (6886 registers, FF); limit 100 ps

Causes
------

Hold in shift. The flow's repairs, the ECO and the hold stage time the top
in the functional mode only. In the shift mode the registers behind the
cloned partition clock mux take shift_top through the four delay buffers
that the ECO gives the clone's shift input, and at FF they are clocked
61.6 ps after the mean arrival that the west inputs' budget counts from.
A lane's ``up_valid`` reaches them through 47 ps of logic. The hold stage's
flat timing read +3.5 ps in shift at FF because, flat, the budget's
reference register is another one (as in run top_eco_06). A session of the
top with the sign-off constraints of the shift mode and the fast corner
alone gives -4.77 ps, as sign-off does. With both corners loaded, as in the
flow's sessions, the shift phases mix the corners' latencies and the same
path reads -280.9 ps.

Slew. ``place5009`` (BUFx3, LVT) drives ``_48546_`` 146 um away in the west
strip. The ECO's repairs saw the net on the route before the ECO; its full
route gave the net a longer wire. A faster Vt on the driver gives 338.3 ps,
still over.

Plain channels. PUB 0 and PUB 1 stand 35.9 um apart at the east edge, and
PUB 2 and PUB 3 90.8 um. The placement of top_route_04 put 3 and 2 cells in
those gaps and passed by that margin; this placement, on the new views, put
none there. Nothing draws the placer east of the SRAMs' pins, so the
floorplan has to close those gaps and the top has to be placed again. That
is a rebuild from the floorplan and is not part of this run.

A placement trial in a scratch build (the clean run's synthesis, 4 threads)
stood the PUB macros in pairs: PUB 0 and PUB 1 on the core's south edge and
PUB 2 and PUB 3 on its north edge, 4.3 um apart in each pair. The channel
check then passed (widest channel without cells 4.34 um), and the middle of
the east edge held cells. Setup at placement with ideal clocks, in the
sign-off view, read +131.5 ps against +149.1 ps for this run's placement,
on the path into ``u_bank3/miss_ready``. The trial was not carried further.

Fix: the closure ECO
--------------------

A stage of its own after the hold stage (``make top-fix``, results in
eco_fix/) now works on the routed database:

1. the hold misses of the shift mode at FF, with the sign-off constraints
   and one corner loaded (flow/scripts/fix_find.tcl);
2. the functional setup slack at SS through each pin of those paths
   (fix_slack.tcl);
3. a delay cell (BUFx2, RVT) on the most upstream net of each miss whose
   functional slack has room, read back on the endpoint, then
   repair_design for slew (fix_edit.tcl), and a functional setup guard at
   SS on the edited database;
4. a route of the changed nets (fix_route.tcl), the final report and GDS,
   and reports of both modes on the stage's own extraction.

A trial on this run's database (scratch build, 3 and 4 threads) took the
shift mode's hold from -4.77 ps to +1.34 ps with five cells on ``up_valid[3]``,
``up_valid[0]``, ``up_data[22]``, ``up_data[5]`` and ``up_data[136]`` (each
about 13 ps at FF, against 48 to 322 ps of functional room at SS), and
repair_design buffered the slow net. The functional guard read setup
+16.85 ps at SS before and after.

The first run of the stage in the clean checkout (commit efd1aaf) put in the
same five cells, but its repair_design ran in the fast session and saw no
slew miss, since the 146 um wire reads under the limit at FF. The slew
repair now runs in a session at SS of its own (fix_place.tcl, commit
03377d4), which put one buffer on that net and kept functional setup at
+16.85 ps.

The stage's route then restarted the router over the whole top: 1,718
violations after its first pass for 6 new cells and 6 unrouted nets, 1,618
after its second, and the first attempt stopped at the start of the third
pass on a pin that the stage had not touched::

    [ERROR DRT-1231] Pin u_fill_path.fill_data\[254\]$_DFF_P_/SI does not have access point

as the ECO's incremental routes did in runs top_eco_01 and top_eco_02. The
second attempt, with that net unrouted as well, started again from 1,718
violations and stopped in its third pass on two more SI pins
(``u_fill_path.input_entry[228]`` and ``u_pub2.g_chain[6].head_slot[4]``).
One suspect was read and found unlikely: the hold stage's ``6_1_fill.odb``
and the ``6_final.odb`` that the final report writes from it hold the same
number of wire entries on every one of 49,105 routed nets, so the stage
does not seem to start from a database that lost the router's patches. The
cause of the violations was not found. A trial in a scratch build that left
guides only on the 12 nets to route (every routed net's guides cleared)
routed 57 wires in track assignment, but its first pass still found 770
violations in one region of the existing routing (between 20% and 30% of
its workers). They were not traced, and the trial was stopped.

The stage now routes every net again on the guides, as the ECO does (commit
24677a4). That route ended clean in 1 h 20 min on 12 threads (peak 22.2 GB),
with ``22154 4453 3532 216 0`` violations after its passes. The stage's own
checks on its final extraction, with the sign-off constraints and one corner
a session::

    FIX found shift fast: worst setup 508.57 ps, worst hold 1.09 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found func fast: worst setup 352.20 ps, worst hold 3.86 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found func slow: worst setup 8.22 ps, worst hold 16.30 ps, 0 endpoints under the hold margin of 1.0 ps

and no pin over the slew limit. Functional setup fell from +16.85 to
+8.22 ps at SS, since the full route changed every wire.

Sign-off on the closure ECO's result
------------------------------------

``make signoff`` in the same checkout on commit 24677a4 (the bank's stages
and the top's up to the hold stage kept their keys; ``SIGNOFF_CORES=12``)::

    SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  =================  =================
Figure                         first sign-off     after top-fix
=============================  =================  =================
setup, func, SS                +16.8 ps           +8.2 ps (``u_fill_path.fill_valid[0]``
                                                  to ``u_bank0/fill_valid``)
hold, func, FF                 +3.5 ps            +3.9 ps
hold, shift, FF                -4.8 ps            +1.1 ps (``up_valid[1]`` to
                                                  lane 1's ``write_slot``)
slew at SS                     349.4 ps           298.4 ps at worst
static drop, func              VSS 1.34%          VSS 1.34%, VDD 1.06%
power, func                    295.0 mW           295.0 mW
placed cells                   47,412             47,418
wire length                    482,829 um         482,868 um
=============================  =================  =================

The record check passed (26 of 26 against top_eco_06's figures), and the
top's shift variant passed its power and drop (24.2 mW, VSS 0.33%, VDD
0.30%). The own checks gave 18 passed and 1 failed, plain_channels as
before, so ``make signoff`` exits with an error::

    PASS  flat_timing: in ps func SS WNS 9.9 WHS 16.3, shift SS WNS 284.4 WHS 16.3, func FF WNS 346.0 WHS 1.1, shift FF WNS 508.6 WHS 3.9
    PASS  clock_skew: worst skew func clk 77 ps (18058 registers, SS), ... shift shift_top 56 ps (6886 registers, FF); limit 100 ps
    PASS  cell_estimate/vce_top: 47418 cells (taps, fill and macros aside), +10.3% against 43000, tolerance 25%
    FAIL  plain_channels/vce_top: 8 macros, widest channel without cells 90.82 um, limit 12 um

``make handoff`` and ``make pictures`` then ran in the same checkout: the
hand-off holds 56 files from these databases and runs (both levels'
sign-off PASS in its summary), and doc/img/vce_top.png and
doc/img/vce_top_drop.png show this top.

Process note
------------

During the clean run a ``make top-abstract`` was started in the same
checkout with ``NUM_CORES=3`` for the views. The thread count is part of the
stage keys, so it re-ran the bank's stages from synthesis on 3 threads. It
was stopped in the bank's detailed route, before that stage wrote its
result; the top's sign-off run that was reading the bank's ECO result at the
time was not affected, since the stages from the route on had not been
touched. ``make bank-eco bank-abstract`` with the checkout's own thread
count then ran synthesis to the detailed route again (the stamps of the
later stages matched again), and the routed, final and ECO databases are
the byte-identical ones named above.
