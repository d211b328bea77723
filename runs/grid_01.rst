grid_01: grid vias at stripe ends
=================================

The top's final GDS of run clean_03 breaks V7.AUX.1 (V7 must be inside M7
and M8) under PUB 3, and its sign-off passed DRC: the command reads a sample
of windows of a die this large.
The layer comes from the floorplan's power grid, so we built the top's
floorplan again from main's flow in a separate checkout (the bank through
placement and its abstract, then the top's synthesis and floorplan, as CI's
early check of the top does) and read every cut of V4 to V8 of its grid
with a new own check, signoff/checks/via_enclosure.py.

Cause
-----

PUB 3 stands at y = 300.384 um, and the core's VSS M8 strap below it runs
from 299.440 to 300.400 um. The SRAM grid's VSS M7 stripes over the macro
start at 300.376 um, so each overlaps that strap by 24 nm, and pdngen still
puts a one-row V7 array into the overlap. Its 32 nm cuts stand from 300.376
to 300.408 um, 8 nm out of the strap and flush with the stripe's end::

    VSS via via7_8_544_16_1_7_78_78 M7 216.64 300.376 217.184 300.408
    VSS wire M8 1.808 299.44 222.318 300.4 STRIPE
    VSS wire M7 216.64 300.376 217.184 333.428 STRIPE

The same happens one step short of a fault elsewhere. At PUB 1's south edge
(y = 39.024 um) the VDD stripes overlap their strap by 36 nm and the cuts
sit flush with the stripe's end, inside both metals. At the core's south
and north edges and below PUB 2, the core grid's M5 stripes are trimmed to
the first M6 strap, and their V5 cuts, which span the strap's width, sit
flush with the stripe's end. The kit's rules pass those, since they ask for
a cut's enclosure on two opposite sides, which the stripe's long sides meet.
The own check holds every line end to the enclosure as well (11 nm on V4 to
V7, 20 nm on V8), so that it sees the flush arrays and not only the ones
that stand out.

Fix
---

A script after pdngen (flow/vce_top/pdn_vias.tcl, the floorplan's
POST_PDN_TCL) removes every grid via array whose cuts come closer than the
enclosure to a line end of either of its wires, or stand out of one. Each
stripe keeps its vias at every other crossing: an SRAM grid stripe crosses
11 or 12 straps of its net over the macro, and a core M5 stripe one M6 strap every
5.4 um. Arrays onto macro pins (V4 on the PUB macros' M4 bars, V6 on the
banks' M6 straps) have no wire of the net beneath them in the database, and
the script leaves them alone; the own check reads them in the GDS.

======================================  ==================  ===========
Floorplan of the top, own check         before              after
======================================  ==================  ===========
cuts on V4 to V8                        2,901,512           2,901,393
V7 out of M8 (V7.AUX.1)                 49                  0
V7 flush with an M7 stripe's end        91                  0
V5 flush with an M5 stripe's end        28                  0
grid arrays removed                     .                   13 V7, 14 V5
======================================  ==================  ===========

::

    FAIL  via_enclosure: 2901512 cuts on V4 to V8, 168 faults against M4 to M9
    PDN vias: V7 13 V5 14 removed at stripe ends, 73497 kept
    PASS  via_enclosure/vce_top_floorplan: 2901393 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

The first line is the check on the floorplan before the fix, which is the
bad input that it was seen to fail on; the last is `make ci-top-grid` on the
fixed flow. The bank's floorplan, whose grid ends on M6, passed before any
change (30,854 cuts), and so does the bank's final GDS of main, rebuilt
from an empty build with the same inputs as clean_03's bank (49,805 cuts)::

    PASS  via_enclosure/vce_bank: 49805 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

What was not checked
--------------------

The top of the fixed flow has not been routed yet, so neither its final
GDS nor sign-off has read it. CI reads the top's grid at its floorplan on
the placed bank's abstract, which has the routed bank's outline and supply
pins. The final GDS of clean_03 is not in this checkout's build, so its own
count of faults was not taken; the figures above are of a floorplan of the
same grid.
