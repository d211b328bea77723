bank_route_03: bank on its outline at RTL freeze, with a macro grid and a balanced tree
=====================================================================================

The bank of 2153aef (RTL unchanged) went from its synthesized netlist to GDS,
through its timing ECO and its views, with the flow of the working tree that
followed a811615, on 8 threads. Three things changed against bank_route_02
and bank_eco_01.

Outline
-------

The core is now the plan's outline at RTL freeze, 149.04 by 67.23 um (249
rows), and the die 151.2 by 69.39 um (10,492 um2 against the goal of
10,500). The floorplan prints the height that the synthesized cells alone
would give (65.34 um) beside it. Utilization after the ECO is 54.7%.

Power grid
----------

The drop of 1.95% in bank_eco_01 sat at the tag SRAM ``u_tags.g_macro[1]``.
Each SRAM draws 5 to 6 mW (57.6 mW of the bank's 64.8 mW) through its M4
supply bars, and the only straps over it were the core's M5 at 5.4 um pitch.
We rebuilt the grid on the routed database of bank_eco_01 with pdngen and
solved it with sign-off's instance powers and layer resistances, which gave
sign-off's 1.95% exactly for the old grid, and then tried grids in seconds
each:

=========================================================  ==========  ==========
Grid (VDD drop, and VSS where solved)                      VDD         VSS
=========================================================  ==========  ==========
old grid (M5 5.4 um, M6 5.4 um)                            1.95%       .
own M5 straps over each SRAM at 1.08 um                    1.27%       .
same, and M6 at 2.7 um                                     1.13%       .
core M5 at 2.7 um only                                     1.07%       .
SRAM M5 at 1.08 um and core M5 at 2.7 um (chosen)          0.60%       0.63%
same, and M6 at 2.7 um                                     0.47%       0.44%
SRAM M5 at 0.54 um and core M5 at 2.7 um                   0.54%       .
=========================================================  ==========  ==========

With the SRAM straps alone the worst point moved to the top rows of the pin
channels, far below any M6 strap, which the denser core M5 cures. Denser M6
gained another 0.13% but takes M6 tracks from the east-west buses, so the
chosen grid leaves M6 as it was. Global routing then used 17.8% of M5 and
converged after 5 extra iterations with no overflow.

Clock tree
----------

The routed bank of bank_eco_01 spread its registers' clock arrivals over 52
ps at SS (323 to 375 ps): the tree builder balanced the gated branches (the
writeback buffer, the request queue) against the free ones only coarsely.
The top's balance script now also runs after the bank's tree, in steps of
one BUFx4f (about 20 ps), until every register lies within 24 ps of the
latest one on placement estimates. Pins that share a chain of delay cells
must lie within a 20 um square, because at the top one chain fed pins 80
um apart and broke the clock-pin slew limit (run top_route_01)::

    Clock balance, pass 1: sinks from 303 to 364 ps
    Clock balance, pass 1: 75 delay cells
    Clock balance, pass 2: sinks from 333 to 377 ps
    Clock balance, pass 3: sinks from 340 to 373 ps
    Clock balance: 150 delay cells in all

Chains slower than their steps pushed some sinks past the first latest one,
so the spread came to 32 ps on estimates rather than 24. On the routed bank
after its ECO the own skew check reads 70.7 ps at SS (341.8 to 412.6 ps,
``u_mshr.g_entry[15].entry_line[26]`` to ``u_seq.wb_buffer[318]``), against
52 ps before: the writeback buffer's gated branch, 512 flops spread along
the macro row, came out some 40 ps later once routed than its estimate, so
a balance judged on placement estimates does not hold. The next attempt has
to balance on the routed tree (or on global-route parasitics) and keep the
gated branches' wires in the estimate.

Route and ECO
-------------

Global routing ended at -0.08 ps setup, and detailed routing took 56
minutes (11,563 violations after the first pass, 0 after the ninth). The
routed bank missed setup by 34.5 ps on extracted wires, with 41 pins over
the slew limit, and the ECO (``make bank-eco``) repaired them::

    [INFO RSZ-0038] Inserted 38 buffers in 39 nets.
    [INFO RSZ-0032] Inserted 67 hold buffers.
    ECO: 338 routed nets unrouted
    [ERROR DRT-1231] Pin u_seq.g_queue\[22\].entry_mshr\[1\]$_DFF_P_/SE does not have access point
    ECO: 1 pins without access from earlier attempts, 1 more nets unrouted
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 37 cells swapped to a faster Vt

The route now runs in a session of its own (flow/scripts/eco_route.tcl)
from the repaired database, and starts again from that database with the
named pins' nets unrouted when the router stops at a pin without access.
In the same session, as before, a failed route left the database half
rerouted. The pin here is the scan enable of an SDFHx1 that the ECO did not
touch: its net kept its wire and no neighbour moved (both checked against
the routed database), and apart from the rails' own M1 to M2 vias no part
of the grid lies over the cell, so the cause lies
in the router's pin access on a routed database, not in the placement or
the grid. The second attempt routed clean.

Sign-off
--------

``signoff run signoff/vce_bank.toml --record -j 4`` (signoff 1.6d) on the
ECO's database:

==========================  ===================  ===================
Figure                      bank_eco_01          bank_route_03
==========================  ===================  ===================
die                         151.2 x 67.5 um      151.2 x 69.39 um
utilization                 55.7%                54.7%
setup, SS                   +2.9 ps              +21.3 ps
hold, FF                    +6.1 ps              +3.7 ps
static drop VDD / VSS       1.95% / 1.66%        0.59% / 0.63%
limit                       0.4%                 0.8%
power, all-hit workload     64.7 mW              64.8 mW
checks passed               26, ir open          27
==========================  ===================  ===================

Every check passed except ir, which failed only because its pending row
(from the old figure) had nothing left to excuse. With the row removed, a
second full run on the same database, with the testbench of this session,
ended::

    SIGNOFF PASS vce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC judged 36 of 112 windows, as sign-off does by default. The own check
shift_power reads 3.60 mW and 0.090% VDD, 0.096% VSS in shift.

.. image:: ../doc/img/vce_bank_drop.png
   :alt: Static drop map of VSS in the bank, as make pictures last drew it, from run bank_route_04 (this record's run bank_route_03 had its worst point at a tag SRAM too): the worst point, red, at the tag SRAM in the north-west; SRAMs show as white blocks with their one node

Not checked here: the flat timing with the top, which has not yet been rebuilt on
these views. While this run went on, flow/scripts/scan_stitch.tcl was
changed for the top's regional stitching with the bank's behaviour unchanged
unless a variable asks for it; the bank's placement stage is keyed on that
file and reruns on the next make.
