bank_route_04: the bank of the T6 change, to sign-off
======================================================

The bank with the victim read in B3 (runs/t6_victim_read.rst) went from RTL
to GDS, through its ECO and its views, with the flow of that change on 8
threads, in a second checkout of the same files (the stage keys leave the
checkout's path out, so the build serves this one too). Nothing in the
flow changed for it.

The change adds 117 flops and the B3 read of the data macros. Global
placement started 188 ps short at SS, repair closed it, and global routing
ended at +0.11 ps setup and +9.8 ps hold with no overflow. Detailed routing
took 61 minutes (11,371 violations after the first pass, 0 at the end). The
routed bank missed setup by 26.6 ps with 4 pins over the slew limit in the
flow's view, and the ECO repaired them::

    [INFO RSZ-0038] Inserted 31 buffers in 29 nets.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    ECO: 390 routed nets unrouted

Its first route attempt stopped on ``u_seq.g_queue[14].entry_mshr[1]/SE``
(DRT-1231), and the second, with that net unrouted, routed clean in 38
minutes. Two cells were swapped to a faster Vt.

``signoff run signoff/vce_bank.toml --record`` (signoff 1.6d) ends in
SIGNOFF PASS, 28 checks. The record was written again because the change
moves its figures beyond 2% (synthesized cells 17,102 to 17,557, timed
endpoints 17,204 to 17,789); a run before it failed only on that.

========================  ======================  ======================
Figure                    bank_route_03           bank_route_04
========================  ======================  ======================
setup, SS                 +21.3 ps                +22.4 ps
hold, FF                  +3.7 ps                 +9.4 ps
static drop, VDD / VSS    0.59% / 0.63%           0.59% / 0.63%
power (workload, TT)      64.8 mW                 65.0 mW
clock pins at TT          55.3 ps at most         59.7 ps at most
synthesized cells         17,102                  17,557
cell area                 2,964 um2               3,020 um2
utilization after ECO     54.7%                   55.2%
========================  ======================  ======================

The worst clock pin at TT (``b3_way[1]``, 59.7 ps) sits 0.3 ps under its
limit. The bank's own clock skew and the shift-mode power were not measured
on this bank, and no top has been built on it yet.
