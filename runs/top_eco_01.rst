top_eco_01: ECO on the routed top of top_route_02
===================================================

The routed top of top_route_02 (with the bank of bank_route_03) missed
sign-off on five items that need no new floorplan or tree: setup at the
bank 3 ``miss_ready`` pin, hold into PUB 3's scan inputs, one pin over the
slew limit, five clock pins of the shift phase generator over 60 ps at TT,
and 27 DRC markers of M9.W.5. ``make top-eco`` now carries a fix for each,
as edits and repairs on the routed database (flow of this commit, 8
threads).

Causes
------

The setup miss is a weak driver on a long wire. An AND3x1 in the east strip
at (173, 104) um drives ``miss_ready[3]`` to bank 3's pin at (167, 221) um,
29.3 fF of wire, and its output slews 484 ps at SS::

    30.2901  484.1417  220.9206 1275.2079 ^ _46414_/Y (AND3x1_ASAP7_75t_R)
             502.6139   54.1459 1329.3538 ^ u_bank3/miss_ready (vce_bank)
                                 -43.6481   slack (VIOLATED)

No repair saw it, because the bank's views carry no slew limit on their
inputs (``write_timing_model`` writes none, and the kit's cells put theirs
on inputs only). The same holds for every wire into a bank: 76 bank pins
read over 200 ps at SS, 644 ps at worst (``u_bank0/scan_in[0]``), and the
one pin that sign-off flagged (``_49990_/Y``, 324 ps) drives bank 1's
``scan_in[2]``. The views were written with ideal input slews, so a slow
pin also makes the bank's own delays longer than its view says, which is
the rest of flat timing's -113.3 ps behind the top's -43.6 ps.

The shift phase generator's flops hang on a trunk net of clk
(``clknet_1_1__leaf_clk``), 38 um from its BUFx24 and beside the partition
clock muxes. The M9 straps are 5.25 um wide against the deck's 2 um.

Edits and repairs
-----------------

- ``flow/vce_top/eco_grid.tcl`` redraws each M9 strap as two 2 um straps
  along its edges, 1.25 um apart, with a V8 array of 8 by 17 cuts where each
  crosses an M8 strap, and splits the M9 supply pins to match; the bump
  sources in the sign-off configuration name both straps under each pad::

      ECO grid: 28 block vias, 70 M9 straps of 2 um, 7980 V8 arrays

- ``flow/vce_top/eco_clock.tcl`` gives the generator's flops a BUFx4f of
  their own beside them on each clock net that they share with other loads::

      ECO clock: clkbuf_shift_phase at 177.282 149.688 for 5 phase generator flops

- The ECO's sessions read copies of the bank's views that limit each data
  input to 100 ps (``scripts/slew_limited_views.py``, 396 inputs), so that
  the top's repairs keep every wire into a bank fast::

      [INFO RSZ-0034] Found 352 slew violations.
      [INFO RSZ-0038] Inserted 422 buffers in 352 nets.
      [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
      [INFO RSZ-0032] Inserted 86 hold buffers.
      ECO: 457 routed nets unrouted

Setup after the repairs read +10.8 ps and hold +5.0 ps in the flow's view,
with the changed nets timed without wires.

Route
-----

Each route attempt runs in a session of its own from the repaired database; the router's first pass rerouted across
the whole block (5,434 violations after it, for 457 changed nets), and each
attempt stopped on a scan pin without an access point (DRT-1231):

========  ============================================  =========================
Attempt   Stopped at                                    Pass
========  ============================================  =========================
1         ``u_fill_path.fill_data[236]/SE``             first, at 10 to 20%
2         ``u_pub1.g_chain[23].tail_slot[6]/SE``,       first, after 90%
          ``u_pub2.free_map[25]/SE``
3         ``u_pub3.g_chain[22].head_slot[1]/SI``        third (1,839 violations)
4         ``u_axi_regs.axi_bvalid/SI``                  third
========  ============================================  =========================

Each attempt unrouted the nets of the pins that earlier ones named, and took
30 to 60 minutes. The fifth, started by hand with the same script and
without global routing in the route session (the repair session stores
guides for every net; the router's passes gave the same counts), routed
clean in 87 minutes (5,434, 1,825, 1,763, 15 and 0 violations after its
passes). ``make top-eco`` now allows six attempts.

That session then stopped in its Vt-swap step with a garbled line ("can't
read routed_db]"), because the route script had been edited while the
session was still reading it. The step's commands, unchanged, were run again
in a session of their own on the routed database, and the report and GDS
steps of the recipe followed::

    worst slack max -4.4
    worst slack min 3.3
    ECO: 10 cells swapped to a faster Vt

In that session's two-corner view the swaps took setup to +11.1 ps and hold
to -3.8 ps. The swap step does not look at hold.

Not traced to a cause: the stopping pins are SE and SI pins of SDFH flops.
For ``fill_data[236]`` all 46 cells within 3 um are unchanged by the ECO, no
via of the grid lies within its cell, and each of the five pins has one
stored access point; ``pin_access`` on the repaired database, with the
routed wires in place, kept one for each.

Sign-off
--------

``signoff run signoff/vce_top.toml -j 8`` (signoff 1.6d) on the ECO's
result, from a checkout of 5fe5b4e (the RTL of 2153aef) with the bank of
bank_route_03:

==========================  ======================  ======================
Figure                      top_route_02            top_eco_01
==========================  ======================  ======================
setup, SS, func             -43.6 ps (5)            +8.8 ps
hold, FF, func              -16.1 ps (11)           -2.8 ps (1)
hold, FF, shift             -4.0 ps (5)             +3.3 ps
pins over 320 ps, SS        1 (324 ps)              0 (296.5 ps)
clock pins at TT            69.6 ps (5 over 60)     41.6 ps
static drop, func           0.87% / 1.10%           1.10% / 1.33%
power, func                 294.0 mW                294.1 mW
DRC                         27 markers, M9.W.5      passes
==========================  ======================  ======================

Every check passes except hold, on one input path::

    hold/func/FF: -0.002826 ns (at least 0), up_data[183] to
    g_lane[2].u_lane.g_slot[0].id_q[23]$_DFF_P_/D; 1 of 15932 endpoints miss

and the record, whose setup figure moved by more than its band. The rows of
electrical, clocks and DRC came out of the pending list, which sign-off then
flagged as stale. Drop rose with the narrower M9 (64% of the layer where it
was 84%) and stays under 1.6%. The hold miss follows the Vt swaps, which do
not look at hold; a swap step that checks hold and keeps back the swaps that
break it is the next change. In shift, as a variant, the top draws 23.9 mW
and drops 0.25% on both rails. The own checks (``python3
signoff/checks/run_all.py`` on the same checkout) pass but for three: flat
timing, clock skew and the victim latency of the old RTL. Flat timing now
meets setup, where top_route_02 missed it by 113.3 ps::

    FAIL  flat_timing: in ps func SS WNS 23.2 WHS 14.8, shift SS WNS 375.3 WHS 17.1,
          func FF WNS 342.8 WHS -12.2, shift FF WNS 508.6 WHS 3.3;
          failing: hold func FF -12.2 ps (36 endpoints, TNS -130.5 ps)

The flat hold miss was not traced. Flat clk skew reads 121 ps, and the
shift phase generator's group 27 ps, since this run buffered the clock of 5
of its 9 flops; eco_clock.tcl now buffers them on every clock net that they
share. That generalisation was made after this run had started, so the
committed script adds one more clock buffer (for the other 4 flops) than
this run did.
