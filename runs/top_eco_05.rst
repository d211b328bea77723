top_eco_05: timing ECO on the routed top of top_route_04
=========================================================

The top's ECO (``make top-eco``, commit b1b97b2) on the routed database of run
top_route_04, on 12 threads: a repair session on the database's own
extraction, a session that unroutes every signal and clock net and keeps the
repair session's guides, a full detailed route on those guides, the hold
guard, then the flow's report and GDS. ``make top-hold`` (flat Vt swaps and
hold swaps) follows it.

This record gives the ECO's sessions and the hold stage in the flow's view,
and the sign-off run on the final database (below).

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

Hold stage
----------

``make top-hold`` first timed both levels flat (the top's ECO result with
the bank of bank_route_04, one joined SPEF) and proposed faster Vts on the
top's side of setup paths under its 10 ps margin::

    FLATECO start wns 5.13 swaps 0
    FLATECO end wns 10.03 added 7 swaps 7 under_margin 0

(func at SS; shift at SS read +410.3 ps and took none, and the check at FF
kept all 7 with hold at +3.1 ps in both modes). All seven are port input
buffers (``input683`` and six more, BUFx2 L to SL) on paths into the
``waits_for`` registers of the crossbar's lanes 2 and 3, which do not pass a
bank; why flat timing reads them 2.4 ps worse than the top's own view was
not traced. On top_eco_03 the same step started from -5.5 ps,
where the top's own view read +11.1 ps; here flat timing read +5.1 ps where
the top's own view read +7.5 ps. The hold swaps then found nothing to do::

    Hold ECO: 7 flat setup swaps, worst setup 7.5 -> 12.4 ps, worst hold 3.1 -> 3.1 ps (the top's own view)
    Hold ECO: 7 swaps, worst setup 12.4 ps, worst hold 3.1 ps, 0 endpoints under 0

Sign-off
--------

``signoff run signoff/vce_top.toml`` (signoff 1.6d) on the final database,
from the checkout of commit a087164, with the bank's full run of
bank_route_04 beside it::

    SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==================================================
Figure                         Value
=============================  ==================================================
setup, func, SS                +11.5 ps (``up_data[166]`` to the crossbar's
                               ``waits_for[2]`` of lane 2, slot 0)
hold, func, FF                 +3.1 ps (``u_fill_path.input_entry[160]`` to
                               ``g_queue[2].stored[160]``)
setup, shift, SS               +410.3 ps
slew                           0 pins over; worst 286.7 ps at SS
clock pins at TT               at most 45.7 ps
power, func                    295.1 mW (banks at 65.03 mW each, their own run)
static drop, func              VSS 1.34% at PUB 0's SRAM, VDD 1.06% at PUB 1's
power and drop, shift          24.2 mW; VSS 0.37%, VDD 0.38% (variant, --only
                               power,ir)
die                            74,854 um2 (goal at most 75,000)
record                         26 of 26 items within the record
=============================  ==================================================

Own checks (``python3 signoff/checks/run_all.py``) on the same databases:
chain maps, scan chains (26 of 688 to 702 flops), shift simulation (18,104
bits), both four-state simulations, victim latency, SLVT share (8.5%), hold
buffers (6.89%), bank utilization, outline, cell estimates and
**plain_channels/vce_top** pass; the last reads::

    PASS  plain_channels/vce_top: 8 macros, widest channel without cells 0.11 um, limit 12 um

Flat timing (both levels' netlists, one joined SPEF per corner)::

    PASS  flat_timing: in ps func SS WNS 10.0 WHS 16.0, shift SS WNS 410.3 WHS 16.0, func FF WNS 358.7 WHS 3.1, shift FF WNS 491.6 WHS 3.1

and the bank's shift-mode power and drop (shift_power) and the phase spacing
(shift_phases) pass too: 18 of 19 checks. **clock_skew fails**::

    FAIL  clock_skew: worst skew func clk 88 ps (18058 registers, SS), ... shift shift_top 130 ps (6886 registers, SS); limit 100 ps; failing: shift shift_top 130 ps at SS

The check's own lines for shift_top::

    shift SS shift_top: 6886 registers, late arrivals 1388.4 to 1518.7 ps, skew 130.3 ps (u_crossbar.g_lane[2].g_slot[0].waits_for[1]$_DFF_P_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    shift TT shift_top: 6886 registers, late arrivals 1203.3 to 1293.0 ps, skew 89.7 ps (g_lane[3].u_lane.head_slot$_SDFF_PN0_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    shift FF shift_top: 6886 registers, late arrivals 1093.4 to 1161.8 ps, skew 68.4 ps (g_lane[3].u_lane.head_slot$_SDFF_PN0_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)

The earliest registers are in the west strip, which the clone of
``u_mux_top`` serves, and the latest is a free-map register of PUB 2. On
top_eco_04, without a clone, shift_top read 85 ps. The cause was traced
after this record, and its fix is run top_eco_06.

