top_route_04: top rebuilt with PUB 3 on the north edge and derated bank views
==============================================================================

The top was rebuilt from synthesis on the bank of run bank_route_04 (after its
ECO), with three changes of commit 273c0cc, on 12 threads (TOP_CORES; the
bank's stages stay on 8, so its keys and databases are unchanged):

- PUB 3's SRAM stands on the core's north edge (flow/vce_top/macros.tcl).
  Just above PUB 2, it left the 8.4 um column above it to the core's edge
  without a cell, 86.4 um long (the plain channel miss of runs top_route_03
  to top_eco_04).
- The bank's views give each input's setup and hold as a table over its
  slew from the derated timer (flow/scripts/abstract.tcl). write_timing_model
  had written one number each, without derates and at an ideal slew.
- The top's ECO gives a cloned partition clock mux a select inverter of its
  own (flow/vce_top/eco_clock.tcl), after global routing of this run showed
  the clone's select pin at 659 ps of slew.

This record gives the stages up to the routed database; the ECO on it is run
top_eco_05.

Bank views
----------

The views were written again from the bank's final database. Their log lines
(slow, fast and typical sessions)::

    Input constraints: 788 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +45.0 ps (upd_id[28] setup_rising fall); 1576 of their 1576 numbers compared with the timer without derates, the rest are on paths that a generated clock captures
    Input constraints: 788 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +28.9 ps (rpl_mshr[0] setup_rising fall); 1576 of their 1576 numbers compared with the timer without derates, the rest are on paths that a generated clock captures
    Input constraints: 788 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +33.7 ps (rpl_mshr[0] setup_rising fall); 1576 of their 1576 numbers compared with the timer without derates, the rest are on paths that a generated clock captures

On ``miss_ready`` (slow view, setup, rising input) the view now reads 350.4,
354.7, 361.2, 368.2 and 377.0 ps at 5, 20, 50, 100 and 200 ps of slew,
where it read 317.7 ps at every slew; its hold reads 166.9 to 142.8 ps where
it read 146.1 ps. The LEF is unchanged, but the Liberty views are inputs of
the top's synthesis, so the top started again from there.

Placement
---------

Setup at placement with ideal clocks and estimated wires, in the sign-off
view (flow/scripts/report_timing.tcl, SS):

=========================================  ==========  ==========
Placement                                  Setup, ps   Hold, ps
=========================================  ==========  ==========
top_route_03 (PUB 3 above PUB 2)           +143.0      +11.6
PUB 3 on the north edge, scalar views      +163.2      +11.6
PUB 3 on the north edge, derated views     +154.5      +11.5
=========================================  ==========  ==========

The second row was a placement trial of the floorplan alone; the third is
this run. The plain channel check on the placed database::

    PASS  plain_channels/vce_top: 8 macros, widest channel without cells 0.11 um, limit 12 um

Cells east of x = 213.9 um (the PUB column) by 10 um band of y, from the
bottom of each band: 3 between PUB 0 and PUB 1 (y 30), 61 to 208 a band from
y 100 to 170 (the east pins at mid-height), and 2 at y 210 just above PUB 2.
The gap between PUB 2 and PUB 3 (90.8 um) therefore holds cells, but only
two, as the gap between PUB 0 and PUB 1 holds three: the check passes there
by a small margin. In the floorplan trial with the scalar views the same gap
held 91.

Global route
------------

The tree builder cloned the top's partition clock mux ``u_mux_top`` for
870 lane and crossbar registers of the west strip (counted on the netlist;
this record first gave 86)
(``clone_1_u_clock_ctrl.u_mux_top.u_mux`` at x 9.5 um). The flow's view after
global routing and its repairs (two corners loaded):

=====================================  =========  ==========  ========  =============
Run                                    Setup, ps  Hold, ps    Overflow  Slew misses
=====================================  =========  ==========  ========  =============
top_route_03                           +1.8       +5.0        0         1 (3.4 ps)
top_route_04                           +2.1       +5.0        0         4 (339.5 ps)
=====================================  =========  ==========  ========  =============

Setup repair at global route met 21 endpoints (from -30.3 ps, the crossbar's
``waits_for`` registers); hold repair placed 441 buffers, against 659 in
top_route_03. The slew misses are the clone's select pin (659.5 ps), the
mux's own select pin and its inverter's output (342.9 ps; the clone's pin
loads the same net from 215 um away), and one repair buffer (321.9 ps). The
repairs at global route left the select net as it was, and a session on the
global-route database with the sign-off constraints (test mode held at 0)
read the same four. A second session there ran the ECO's new edit (the
clone's own select inverter, fed from its B2 net, which repair had carried to
the west strip): the pins read 10.1, 32.9 and 20.0 ps with placement
estimates. That edit is part of the top's ECO (run top_eco_05), since a
change to the tree's stage would have started the route again.

Detailed route
--------------

Detailed routing on 12 threads took 2 h 09 min (peak 24.8 GB), as long as
top_route_03's on 8 threads (2 h 10 min): the passes after the first spend
most of their time on a few workers. Violations after each of its passes::

    22555  4446  3855  244  24  0

against ``24022  5138  4131  268  31  11  0`` in top_route_03.

The routed database then went through the flow's final stage (GDS and
report) unchanged. Read by the ECO's first session on its own extraction,
with both corners loaded and the bank views that limit each bank input's
slew to 100 ps::

    worst slack max -9.1
    worst slack min -6.6
    tns max -9.1

against -69.4, -6.4 and -720.7 ps on top_route_03. 330 bank input pins read
over the 100 ps limit (``u_bank0/flush_start`` 808.3 ps at worst), which no
repair before the ECO sees, and the clone's select pin 358.5 ps against 320.

The ECO's first attempt stopped before its route: the clone's new select
net had no global-route guide (``ECO unroute: no guide for
clone_1_u_clock_ctrl.u_mux_top.select_n``), since the repair session's
incremental global route starts after the ECO's edits. The edit now routes
its nets globally itself (a session on the routed database gave the new net
two guides), and the ECO started again from the routed database (run
top_eco_05).

