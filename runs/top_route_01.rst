top_route_01: the top routed to GDS, and its first sign-off run
===============================================================

The top of 2153aef was taken from synthesis to GDS with the flow of
4c52a17 (placement without the routability mode, PUB 0 on the core's south
edge, run top_place_03), on 8 threads, against the views of the bank of run
bank_route_02 (before the bank's ECO).

================  ==========  =============================================
Stage             Time        Result
================  ==========  =============================================
placement         4 min       setup met with ideal clocks
clock tree        7 min       sinks from 679 to 784 ps after four balance
                              passes (placement estimates), 579 delay
                              cells, 2,677 hold buffers, setup met
global route      7 min       0 overflow after 11 extra iterations, 16.7%
                              of the resources used, setup +5.2 ps in the
                              flow's view
detailed route    91 min      17,920 violations after the first pass, then
                              2,661, 2,101, 90, 13, 6, 6 and 0
fill, GDS, views  6 min       6_final.gds with the banks' GDS merged; LEF and
                              Liberty of the top, one corner a session
================  ==========  =============================================

The routed top has 157,924 instances (108,963 of them fill) on a
223.4 x 335.1 um die, and 497,684 vias. The router's peak memory was 20 GB.

First sign-off run
------------------

``signoff run signoff/vce_top.toml --record`` (signoff 1.6d, 8 jobs), both
modes, functional power. Passed: lock, placement, size, design, parasitics,
corners, grid, lvs, routing, coverage, macros, bench, equiv, clocks,
exceptions, constrained and sdc. Failed or errored:

============  =========================================================  ============================================
Check         Seen                                                       Change
============  =========================================================  ============================================
structure     37 unread AXI4-Lite inputs (address bits 1 and 0, data     listed under [[allow]] with the register
              bits 2 to 31, strobes 1 to 3), constant low bits of        map's reason
              axi_bresp and axi_rresp
crossings     the reset synchronizers and the scan ports had no          [[crossing]] entries for both resets, with
              [[crossing]] entry; in shift the retimed scan enable       the retimed scan enable under gated_by, and
              selects the chain between the synchronizer stages          clk and scan_clk related; passes
slack         setup -0.9 ps (1 endpoint, u_bank2/rpl_ready into PUB      timing ECO on the routed top (make top-eco)
              2's free map), hold at FF -10.5 ps on 149 endpoints in
              func (TNS -336 ps, up_valid into the crossbar's ordering
              records) and -1.0 ps on 2 in shift
electrical    206 pins over the 320 ps slew limit at SS (worst 588 ps):  same ECO, whose repair reads the extracted
              scan enable branches in the west strip (136 SE pins), the  wires
              fill broadcast's long bank nets and scan hops from the
              west strip, which must go round the banks
rtl           6,707 of 6,747 registers differ from the RTL: the scan     [[inserted]] holds test_mode low as well as
              enable is the retimed scan_en gated by test_mode, so       scan_en
              holding scan_en alone leaves the scan muxes free
gatesim       the shift run on the final netlist: the top's chains       the bench takes either polarity, as long as
              return scan_in inverted (the kit's scan flops have only    it holds for the whole run
              QN), which the bench did not expect
power, ir     error: the shared power file gave the 32x46 SRAMs a        each level has its own power file; the top
              power, and the top holds none itself                       lists only its PUB SRAMs
============  =========================================================  ============================================

Each change was checked again with ``--only`` in a folder of its own where
it could be: structure and crossings pass on this top.
