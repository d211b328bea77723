top_place_01: first top placement
=================================

The top was placed with four banks from the placed bank's abstract (ideal
clocks inside the bank), on a 203.4 x 304.8 um outline (aspect 1.499).

=========================  ==========
Figure                     Value
=========================  ==========
cells after synthesis      35,637
cells after placement      36,360
SLVT share                 10.0%
func WNS / TNS             +52.1 / 0 ps
shift WNS                  +470 ps
hold, ideal clocks         +11 ps
=========================  ==========

The worst path ran from every PUB's empty output, across the die, into the
flush controller's state. The flush controller waits for each condition over
three cycles, so its inputs were registered once in the top (committed with
the bank input-stage fix).

Seven long nets broke the max-slew limit by up to 30 ps: the fill data
broadcast and the crossbar and ``pend_free`` nets into the bank pins.
Placement's repair did not buffer them.

The top's own logic is 2.2 times the planned 16,000 cells. Four PUBs take
about 16,000 of it, because each holds per-MSHR chain state for 24 MSHRs and
a 128-slot free map. This is under the size check's ceiling (48,000) but
misses the plan's estimate.

Not run: the top's scan stitching, the clock tree and routing.
