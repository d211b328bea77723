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

Second sign-off run
-------------------

The same top with the configuration, constraints and testbench of 3b3b6ed,
``signoff run signoff/vce_top.toml --record`` (8 jobs, 28 minutes, most of it
DRC on 157 of 782 windows). 24 checks pass. structure, crossings, rtl,
gatesim, sdc, power, drc and lvs now pass; these fail:

============  ================================================================
Check         Figure
============  ================================================================
slack         as in the first run (setup -0.9 ps, hold -10.5 ps func and
              -1.0 ps shift at FF)
electrical    as in the first run (206 pins over at SS)
clocks        clock-pin slew at TT over 60 ps on 61 of 6,922 pins (worst
              98.8 ps at u_scan_retime.chain_in[15])
ir            with the banks at their own run's 64.7 mW (given under
              [power], since the bank's timing view carries no power): 25.9%
              on VDD and 13.5% on VSS at u_bank0, for 291.5 mW; in shift,
              with the banks at 3.56 mW, 2.63% on VDD at PUB 0's SRAM and
              VSS within 2%, for 23.2 mW (each from ``--only power,ir`` in a
              folder of its own)
levels        the bank's own run judged its ECO's GDS, the top uses the GDS
              from before it
============  ================================================================

Without the banks' power (the full run, where the banks counted 0 mW) the
drop was 10.7% on VDD at PUB 0's SRAM, which now sits in the die's
south-east corner. The top's VDD bumps stand only in the columns at 25 and
125 um, and the M8 and M9 mesh over the banks is sparse, so the grid and the
bump alignment need a redesign before the drop can close.

Own checks
----------

``python3 signoff/checks/run_all.py`` on the routed top and the bank after its
ECO: chain maps (26 chains of 672 to 688 flops), shift simulation through all
26 chains on the final netlists (17,636 bits), four-state simulation of RTL
and final netlist, SLVT share 9.4%, hold buffers 6.51% of the cell area,
outline 1.4999, plain channels 4.37 um (top) and 0.04 um (bank), bank
utilization 55.7%, shift phase gaps of at least 1,800 ps and the bank's
shift-mode power and drop (3.57 mW, 0.297% against 0.4%) pass. The top's
cell count (42,830 against 16,000) and the flat clock skew fail: clk spreads
605 ps because the shift phase generator's flops, which the balance leaves
out, sit at 144 ps, and the other registers, banks' included, spread from
634 to 749 ps (115 ps). The balance's window of 60 ps plus the banks' own
55 ps cannot meet 100 ps, so the window has to shrink.

Flat timing (both levels' final netlists, one joined SPEF per corner, the
bank after its ECO) fails on the path that sign-off saw at -0.9 ps with the
bank's views::

    FAIL  flat_timing: in ps func SS WNS -20.8 WHS 4.0, shift SS WNS 363.4 WHS 4.0,
          func FF WNS 314.2 WHS -3.4, shift FF WNS 510.8 WHS -1.1

The six setup endpoints run from u_bank2's b1_line register through the
bank's rpl_ready output into PUB 2's free map. The top was built and repaired
against the bank's views from before its ECO, so the next top run, on the
ECO's views, is where this path has to close.

Top ECO
-------

``make top-eco`` ran the bank's ECO script on this top: 47 slew buffers, 257
hold buffers and 576 nets unrouted. Its detailed route stopped after seven
minutes at a pin without access point::

    [ERROR DRT-1231] Pin u_pub2.g_chain\[23\].tail_slot\[0\]$_DFF_P_/SE does not have access point

The script now unroutes the nets of such pins and routes again. The second
attempt routed the whole top again rather than the changed nets, with
22,740, 6,038 and 5,488 violations after its first three passes, and was
stopped in its fourth. No database of the top ECO exists, so nothing of it
was signed off.
