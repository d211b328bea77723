top_cts_01: first clock trees of the top
========================================

The top of 36b6d44 was taken through its clock tree several times with the
flows of ebb9317 to 42d54e2, on 8 threads, against the views of the routed
bank (run bank_route_02) and, for the first trials, views of the placed bank
and of the bank after its tree.
Every run stopped in the repair after the tree, so none reached global
routing. This record gives what each run showed and what changed for the
next. Latencies are late rising arrivals at SS on placement estimates.

Stock tree
----------

With the views of the placed bank, the clock pin of vce_bank carried 810 fF
and a max_clock_tree_path of 1,522 ps, and the tree builder's own balancing
(CTS-0033) chained 708 delay cells to meet it: 3.4 ns at the bank pins and
5.6 ns at the scan retiming flops. Views of the bank after its tree (20 fF,
314 ps) brought that down to 178 delay cells, but the top's registers still
spread from 650 to 1,009 ps, because the balancing recurses through nested
clock gates (the AXI gate, then the AXI read gate).

Without that balancing (-no_insertion_delay) the registers spread from 450
to 700 ps: 998 leaf nets, the free ones early, the gated ones late, and the
banks' own registers at their pin arrival plus 190 to 314 ps.
-delay_buffer_derate 0 and -balance_levels changed nothing.

Own balance
-----------

flow/scripts/clock_balance.tcl now runs after the tree. It walks the tree
from the clk port, takes the latest sink under every pin (a bank counts with
its view's insertion delay), and puts chains of BUFx4 (26 ps at SS) ahead of
the pins whose sinks lie below the middle of a 60 ps window, top down, one
chain for all pins of a net that need the same number of steps. On the last
placement it reached::

    Clock balance, pass 1: sinks from 430 to 884 ps
    Clock balance, pass 6: sinks from 828 to 913 ps
    Clock balance: 899 delay cells in all

Faults found on the way
-----------------------

===========================================  =================================
Seen                                         Change
===========================================  =================================
The tree builder cloned the AXI clock gate    clk_axi sits on every copy of the
and the top's clock mux; the clone's phase    gate, and the flow's case analysis
input was not held, so 32 registers read a    on every copy of a mux
phase arrival of 1,844 ps
Marking the clock cells dont_touch stopped    dropped
placement (RSZ-3006 on the scan enable)
The PUB SRAMs rejoined the root net after     the balance's cells are named
the balance (setup -272 ps at their pins)     clkbuf_delay_* so the rejoin
                                              follows them
With both corners loaded, clk_axi took the    the flow times the AXI registers
slow latency at the fast corner: 270 ps of    on clk (VCE_AXI_ON_CLK)
false hold misses
The AXI gate (ICGx1) in the clock control     the AXI gate and its reset
guide drove the AXI registers' tree through   synchronizer leave the guide
150 um: they sat at 1,243 ps, and the
balance lifted the whole top to 1.4 ns
===========================================  =================================

Hold
----

The last run (flow of 42d54e2) balanced the tree to 828 to 913 ps
and repaired setup to -203 ps (5 endpoints left, the banks' miss_ready
inputs), then stopped in hold repair::

    [INFO RSZ-0046] Found 5200 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9670 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A session of its own at FF on the same balanced tree (signoff's constraints,
placement estimates) finds 3,130 hold misses, which is what the repair has to
fix and not a flow artifact:

================================  =========  ==========
Start to end                      Endpoints  Worst, ps
================================  =========  ==========
register to scan input (SI)       1,777      -52.8
up_data port to register          512        -75.4
register to register (D)          439        -37.0
mem_fill_data port to register    193        -50.5
register to PUB SRAM pin          163        -85.4
other ports                       46         -43.2
================================  =========  ==========

The scan chains were stitched by location before the tree, so neighbours on
a chain often sit on different branches. The port misses come from the
budgets, which launch inputs at the mean clock arrival, so every register
later than the mean needs delay. At one to eight buffers each the repair
needs some 11,000 buffers. The next run frees the kit's hold delay cells
(HB1xp67 to HB4xp67) for the top. Restitching each chain in the order of its
clock leaves after the tree is the larger fix and has not been tried.

With the hold delay cells freed and a 5 ps hold margin, the next run (flow of
a later commit) finished the tree with 4,406 hold buffers and hold met in the
flow's view. Setup stayed at -199 ps at SS on the four banks' miss_ready
inputs::

    0.00    551.21 ^ u_bank0/clk (vce_bank)
    519.25 1070.46 v u_bank0/miss_valid (vce_bank)
    ...    1687.74 ^ u_bank1/miss_ready (vce_bank)
    -258.03 1489.07   library setup time
                     -198.67   slack (VIOLATED)

The round robin of the miss arbiter took the banks' live miss_valid, so one
bank's output reached another bank's input through the top in one cycle,
which the port budgets (an output 750 ps after the edge, an input 500 ps
after it) cannot allow. The arbiter now runs on the requests seen at the
last edge (RTL change of 2153aef, miss latency 8 to 9 cycles).

Global route on that tree (old RTL, 35 um east strip) did not converge: over
20,000 congested cells (the report's cap) after 5 and 10 iterations, in x 140
to 200 um and y 160 to 240 um, which is the east edges of u_bank1 and u_bank2
and the east strip beside them, where the fill broadcast, the writeback
chain and each bank's buses meet. The run was stopped at extra iteration 13
of 30. The east strip is 55 um from 2153aef on.

On the first tree on the 55 um strip (RTL and flow of 0348c5c) the balance
took its sinks from 440 to 882 ps at the first pass to 823 to 931 ps with 1,816 delay cells. Setup
repair after the tree then started from -1,211 ps on 2,815 endpoints (worst
at u_pub0.g_chain[13].requeued) and stood at -473 ps on 2,343 endpoints after
5,000 iterations, when the run was stopped. A tree built the same way and
timed alone at SS shows the worst path inside PUB 0, with 2.3 ns of data
behind long-wire buffers::

    859.77 ^ u_pub0.queue_read[1]$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_L)
    1162.20 ^ wire13798/Y (BUFx16f_ASAP7_75t_R)     17 loads
    1554.26 ^ load_slew12807/Y (BUFx16f_ASAP7_75t_R)
    2381.39 v _45881_/Y (OR4x1_ASAP7_75t_SL)
    3203.36 ^ u_pub0.g_chain[13].requeued$_SDFFE_PN0P_/D

No timing was reported for this placement (the flow skips its metrics
reports), and its picture shows why the data paths grew: at 1.5 times as tall
as wide the wider outline leaves a north band of 63 um, and global
placement, which aims at one density over the whole core, spread the top's
logic over it, PUB logic included. The next floorplan has to keep the logic
out of the spare band, with blockages there or a bank column that leaves
the spare height where the logic needs it.

Not run: detailed routing of the top, and anything after it.
