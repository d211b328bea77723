top_place_02: top placed with stitched chains and slew repair
=============================================================

The top was placed again on the RTL of 36b6d44, with the bank abstract taken
from bank_place_02 and the flow of 2ef0f22. Two
changes came from top_place_01: the stitcher now finds the chain ends and the
synchronizers by their connections, since synthesis had renamed the flops that
it looked for, and placement repairs slew with a 20% margin, because plain
repair_design reported the seven long nets as repaired and changed nothing.

=========================  ===============  ================
Figure                     top_place_01     top_place_02
=========================  ===============  ================
func WNS / TNS             +52.1 / 0 ps     +152.9 / 0 ps
shift WNS                  +470 ps          +469.9 ps
hold, ideal clocks         +11 ps           -13.7 ps (TNS -1,129.7 ps)
max slew violations        7 nets           0
own scan chains            not stitched     10 of 687 to 688 flops
standard cells             36,360           36,655 (and 4,940 taps)
=========================  ===============  ================

The worst func path now runs from ``u_fill_path.fill_mshr`` into
``u_bank0/fill_mshr[1]``, whose setup in the bank abstract is 635 ps (the
bank's port budget as the abstract sees it). The crossbar's ordering records
follow at about +211 ps. The flush controller's path is gone from the top of
the list, since its idle inputs are now registered.

The hold misses are on the flops that drive the PUB macros' ``wdata_in``
pins, which need 50 ps of hold plus the 10 ps uncertainty. Hold is repaired
after the tree, which was not run. The chain map of the whole design has 26
chains of 672 to 688 flops (2.4% apart), with all 6,908 of the top's scan
flops on a chain.

Not run: the clock tree, routing and flat timing. All figures rest on the
bank's abstract and the SRAMs' typical-only views.
