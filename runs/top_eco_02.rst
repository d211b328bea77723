top_eco_02: ECO on the routed top of top_route_03
===================================================

``make top-eco`` on the routed top of top_route_03 (T6 RTL, bank of
bank_route_04 with the corrected views), with the flow of this record's
commit on 8 threads. It carries the edits and repairs of top_eco_01 (M9
straps of 2 um, a clock buffer of their own for the shift phase generator's
flops, bank views limited to 100 ps at their inputs) and one addition: a
session after the route that takes back any Vt swap that leaves a cell with
less hold slack than the 5 ps margin (``flow/scripts/eco_hold_guard.tcl``).

Repair session
--------------

The routed top before the ECO, in the flow's two-corner view on its own
extraction::

    worst slack max -69.4
    worst slack min -6.4
    tns max -720.7

The edits and repairs::

    ECO grid: 28 block vias, 70 M9 straps of 2 um, 7980 V8 arrays
    ECO clock: clkbuf_shift_phase_0 at 174.771 149.535 for 6 phase generator flops on clknet_1_1__leaf_clk
    ECO clock: clkbuf_shift_phase_1 at 172.494 149.85 for 3 phase generator flops on clknet_1_0__leaf_clk
    [INFO RSZ-0038] Inserted 453 buffers in 384 nets.
    [INFO RSZ-0094] Found 51 endpoints with setup violations.
    [INFO RSZ-0046] Found 155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 145 hold buffers.
    ECO: 625 routed nets unrouted

Setup after the repairs read +10.2 ps and hold +5.0 ps in the flow's view,
with the changed nets timed without wires. All nine of the phase
generator's flops now have a clock buffer of their own (5 of 9 in
top_eco_01).

Route
-----

Each attempt runs in a session of its own from the repaired database, with
the nets of the pins that earlier attempts named unrouted first. Both
attempts so far went the same way through their first passes (7,336 and
7,337 violations after the first, 2,003 after the second, about 20 minutes
a pass on 8 threads) and stopped in the third on a scan pin without an
access point (DRT-1231):

========  ===========================================  ===================
Attempt   Stopped at                                   Pass
========  ===========================================  ===================
1         ``u_pub2.g_chain[17].tail_slot[6]/SI``       third, after 1 h
2         ``u_pub3.rpl_mshr[0]/SE``                    third, after 1.5 h
========  ===========================================  ===================

The router's pin access had found an access point for every pin
(``#stdCellPinNoAp = 0``) at the start of each attempt. No cell within
0.3 um of either flop in its row was moved or added by the ECO. With the
five pins of top_eco_01, all seven are SE or SI pins of SDFHx1 flops (five
in R0, two in MX); two flops stand at x = 192.078 um and two at
x = 202.284 um, and three of the seven sit under a pair of the core's M5
straps. Attempt 3 (the nets of both named pins unrouted) was stopped in its first
pass when its session ended, so it has no outcome.

Pin access on the repaired database, run again alone (``pin_access`` on
M2 to M7, as the router sets it up) and read back from the database: every
signal pin of the 6,912 SDFH flops has a preferred access point, the two
named pins included (``u_pub2.g_chain[17].tail_slot[6]/SI``, R0 at
192.078 um; ``u_pub3.rpl_mshr[0]/SE``, MX at 180.468 um). What the
router's worker misses in its third pass, and only there in all nine
attempts of top_eco_01 and top_eco_02, is therefore not the pin access
itself; the cause is not found. The nets that it names are nets that the
incremental route had kept from the routed database.

The ECO's route of the top is therefore a full route on the repair
session's guides, which the router ran without a stop in top_route_01 to
top_route_03: run top_eco_03.
