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
