top_place_03: top placement kept beside the banks
=================================================

The top of 2153aef (55 um east strip) was placed again after run top_cts_01
had shown its logic spread over the north band. The placement log of that run
gives the cause. The placer's routability mode estimates congestion over the
whole core, and over the banks, where the top can only use M7, it counted
almost every bin as overflowed. It then inflated the top's cells to make room::

    [INFO GPL-0042] Number of overflowed tiles: 125214 (54.56%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 2.3185
    [INFO GPL-0051] Inflated area:                4066.571 um^2 (+70.83%)

The inflated logic no longer fitted the east strip at the target density of
0.6, so PUB 2 and PUB 3 logic went into the north band and part of PUB 0's
into the west strip. With GPL_ROUTABILITY_DRIVEN = 0 (flow of 0a6d040) every
PUB's logic stays beside its macro and its bank's east pins, the north band
holds only the AXI4-Lite and test logic, and the west strip only the lanes
and crossbar. The trial was judged at placement and at global routing of the
placed top, ideal clocks, on 4 threads; the flow's own run on 8 threads gave
the same placement.

======================================  ==================  ==================
Figure                                  routability mode    routability off
======================================  ==================  ==================
inflated cell area in placement         +70.8%              none
setup WNS, placement estimate           not reported        +141.0 ps
global routing of the placed top        not run             0 overflow after
                                                            9 extra iterations
setup WNS on global-route wires         not run             +83.6 ps
setup after the tree, before repair     -1,211 ps           met (no violation)
tree sinks (clock balance, SS)          823 to 931 ps       667 to 759 ps
======================================  ==================  ==================

The flow then took this placement through the tree (647 balance delay cells,
2,895 hold buffers, setup met) and global routing (0 overflow after 9 extra
iterations, 16.5% of the resources used, 187 more hold buffers, setup -1.9 ps
in the flow's view). The own checks read that global-route database before
detailed routing: hold buffers 6.32% of the cell area, 9.2% SLVT cells and an
aspect of 1.4999 pass, and the plain channel check failed::

    FAIL  plain_channels/vce_top: 8 macros, widest channel without cells 17.02 um,
          limit 12 um; over it: 17.02 um south of u_pub0.u_chain_ram.u_macro

PUB 0 was centred on bank 0 and left a 17 um gap to the core's south edge,
which the placer leaves empty. Detailed routing was stopped at its start, and
PUB 0 now stands on the core's south edge, with PUB 3 just above PUB 2 (flow
of a later commit). Each PUB must stay within its bank's height, so the
macro column always keeps one gap over 12 um beside banks 0 and 1 and one
above PUB 3. Placement trials of two arrangements counted the cells in those
gaps:

=====================================  ==========  ==========  ==========
Gap in the PUB column                  PUB 0       PUB 0 on    same, and
                                       centred     the edge    PUB 3 on
                                                               PUB 2
=====================================  ==========  ==========  ==========
core edge to PUB 0                     0 (17 um)   none        none
PUB 0 to PUB 1                         1 (17 um)   0 (34 um)   3 (34 um)
PUB 2 to PUB 3                         10 (17 um)  2 (17 um)   0 (4.4 um)
PUB 3 to the core's north edge         2 (80 um)   1 (80 um)   14 (92 um)
=====================================  ==========  ==========  ==========

The third arrangement is the one that the flow uses. Note that the gaps
between PUB 0 and PUB 1 and above PUB 3 count as holding cells with only a
few cells in them, so the plain channel check passes there by a small margin.
