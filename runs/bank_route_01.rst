bank_route_01: first route of the bank
======================================

The bank of 36b6d44 (placed as in bank_place_02) went through the clock tree,
global routing and into detailed routing with the flow of 2bc9d0b, on 8
threads. The run was stopped during detailed routing, so it gives the tree and
global-route figures and the first router iterations only.

===============================  =================================
Figure                           Value
===============================  =================================
hold buffers from tree repair    1,770 ("Inserted 1770 hold buffers")
global route, first pass         overflow, extra iterations 1 to 25
global route, final              0 overflow, 34.2% of resources used
WNS / TNS at global route (SS)   +0.03 / 0 ps (period_min 1249.97 ps)
wire length, global route        251,483 um
detailed route, iteration 0      9,342 violations
detailed route, iteration 1      5,195 violations at 70%, then stopped
===============================  =================================

The first global-route pass overflowed by one track in small patches, and
the congestion report (iteration 5) places them at the south edge of the
macro row, where the data macros' read data meets the fill data and the
B8 result nets, for example::

    violation type: Horizontal congestion
        srcs: net:net44 net:net45 ... net:fill_data[104]
        comment: capacity:6 usage:7 overflow:1
        bbox = (103.1700, 43.8900) - (103.7400, 44.4600)

The extra iterations cleared it, and timing at global route just meets the
period with the hold repair in. The detailed router's first iterations keep
thousands of violations and each takes about ten minutes, which points at
the same macro pin channels and their mouths. We have not yet looked at the
violations by layer and place, so the cause is a working guess. The next
runs should read the router's report by area and try wider pin channels
between the mirrored macro pairs, or soft blockages at the channel mouths,
before routing again.

Not run: the end of detailed routing, fill, GDS, extraction and sign-off.
