top_eco_05: timing ECO on the routed top of top_route_04
=========================================================

The top's ECO (``make top-eco``, commit b1b97b2) on the routed database of run
top_route_04, on 12 threads: a repair session on the database's own
extraction, a session that unroutes every signal and clock net and keeps the
repair session's guides, a full detailed route on those guides, the hold
guard, then the flow's report and GDS. ``make top-hold`` (flat Vt swaps and
hold swaps) follows it.

This record gives the ECO's sessions up to its hold guard, in the flow's
view; the hold stage and a sign-off run had not been done when it was last
written.

Repair session
--------------

Read on the routed database, both corners loaded, with the bank views that
limit each bank input to 100 ps of slew::

    worst slack max -9.1
    worst slack min -6.6
    tns max -9.1

Edits ahead of the repairs (flow/vce_top/eco_grid.tcl and eco_clock.tcl)::

    ECO grid: 28 block vias, 70 M9 straps of 2 um, 7980 V8 arrays
    ECO clock: clkbuf_shift_phase_0 at 175.338 149.58 for 5 phase generator flops on clknet_1_1_0_clk
    ECO clock: clkbuf_shift_phase_1 at 170.532 149.175 for 4 phase generator flops on clknet_1_0_0_clk
    ECO clock: clone_1_u_clock_ctrl.u_mux_top.u_select_inv at 9.450 198.180 for the select of clone_1_u_clock_ctrl.u_mux_top.u_mux

The last line is the new edit: the clone of ``u_mux_top`` that the tree
builder made for the west strip's registers gets its own select inverter,
fed from its B2 net. Its first attempt stopped in the unroute session
because the new net had no global-route guide (run top_route_04); this run
has the edit's own incremental global route, and the unroute session found
guides on every net with two or more pins::

    ECO unroute: 48640 of 49883 signal and clock nets unrouted, 49766 nets with guides

Repairs (the flow's view, setup margin 10 ps, hold margin 5 ps):

======================  =================================  ===================
Repair                  Found                              Result
======================  =================================  ===================
slew and capacitance    371 nets (330 of them bank inputs  446 buffers, 3 cells
                        over the views' 100 ps)            resized; none left
setup                   6 endpoints                        3 Vt swaps; +11.8 ps
hold                    160 endpoints                      148 buffers; +5.0 ps
======================  =================================  ===================

The repair session of top_eco_02 on top_route_03 found 51 setup endpoints
(from -69.4 ps), 384 nets over their slew or capacitance limits (453
buffers) and 155 hold endpoints (145 buffers).

Route and hold guard
--------------------

The full route on the repair session's guides took 1 h 44 min on 12 threads
(peak 23.5 GB), against 2 h 11 min on 8 threads in top_eco_03. Violations
after each pass::

    23750  4826  4203  190  6  1  0

The route session's own extraction, both corners loaded, then its Vt swaps
for setup, then the hold guard (flow/scripts/eco_hold_guard.tcl), which
gives a swapped cell its earlier master back where its hold slack is under
its margin:

==========================  =========  ========
Step                        Setup, ps  Hold, ps
==========================  =========  ========
routed                      +6.5       +3.1
7 Vt swaps for setup        +10.4      +0.7
2 of the 7 taken back       +7.5       +3.1
==========================  =========  ========

The two taken back were hold buffers (``hold6071`` at 0.7 ps and
``hold6080`` at 3.5 ps of hold slack), returned to HB4xp67.
