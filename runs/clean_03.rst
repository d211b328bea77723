clean_03: both levels from an empty build, with the AXI gate's test enable on test_mode
======================================================================================

The AXI clock gate's test enable was the scan enable, so in a capture period
the AXI registers took a shift_top edge only in one phase of
``clk_axi_phase`` (commit 6ee6d65 ties it to ``test_mode``). That changes the
top's netlist, so the top is laid out again. The same rebuild carries the
bank views' 320 ps slew limit on every data input (7978a6c), so that the top's
repairs and sign-off see the slew at each bank pin, and the closure ECO's
route only where its edits leave a net without its wire (6483968).

The build folder was empty: ``make bank-eco`` and then ``make signoff`` ran
in the checkout of commit 0529d87, whose flow inputs are those of 6483968,
with the bank on cores 0 to 7 (8 threads) and the top on 0 to 11
(12 threads).

Bank
----

The bank's RTL and flow are unchanged. It was built from synthesis to its
ECO (route 61 min; the ECO's first incremental route stopped on a pin
without access, DRT-1231, and its second attempt routed). Its views were
written again with input tables to 320 ps::

    Input constraints: 788 groups written from the derated timer at 5/20/50/100/200/320 ps of slew; ...; 1576 of their 1576 numbers equal the timer's without derates at the period of clk
    Slew limits: 396 data inputs limited to 320 ps

The bank was signed off outside build/signoff. Every recorded figure matched
bank_route_04's (setup +22.4 ps at SS, hold +9.4 ps at FF, 65.03 mW) but the
miss latency, which the run latency now takes as the worst of both victim
cases::

    fail bench_miss_latency_cycles: 10, recorded as 9 (within 0.18)

and the run with ``--record`` wrote the record again::

    SIGNOFF PASS vce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift variant's power and drop gave the 'tool:' row's message once
more.

Top, in the flow's own view
---------------------------

The flow found the scan enable net by the drain status gate's SE pin; the
synthesized netlist has the AXI gate's SE on ``test_mode`` and the status
gate's on the scan enable.

==============================  ==========  ==========  =======================
Stage                           Setup, ps   Hold, ps    Notes
==============================  ==========  ==========  =======================
placement                       .           .           repair_design: 63 slew
                                                        misses, 105 buffers
tree                            .           repaired    clock balance in 5
                                                        passes, sinks from 743
                                                        to 800 ps; 3,666 hold
                                                        buffers at 3,465
                                                        endpoints
global route, after repair      -20.3       repaired    no overflow; worst at
                                                        ``u_bank0/scan_en``,
                                                        which the flow leaves
                                                        free; 984 hold
                                                        buffers; wire
                                                        592,435 um (clean_02:
                                                        -4.9 ps, 1,301,
                                                        590,347 um)
==============================  ==========  ==========  =======================

A session with the sign-off's functional constraints (scan enable held) at
SS on the global route's estimate read::

    worst slack max -18.42
    tns max -278.58
    u_crossbar.g_lane[3].g_slot[0].waits_for[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1924.68 1943.10  -18.42 (VIOLATED)

The misses are in the crossbar's wait bits, from the lanes' slots. The ECO
repairs setup on the routed top (clean_02's from -36.1 to +10.4 ps), so the
detailed route went on. It ended with 0 violations in 2 h 22 min on 12
threads (peak 26.2 GB); its violations after each pass were
``22208 4549 3786 193 19 1 1 0`` (clean_02: ``22039 4841 4033 216 12 7 3 3 0``
in 1 h 58 min).

The ECO's clock edits gave the cloned partition clock mux its 10 shift
delay buffers (before them its shift clock led its clk by 125.9 ps; after,
292.2 ps on A1 and 291.9 ps on B1 behind the mux). Its repairs, on the
slew-limited bank views, took setup at SS from -46.4 to +10.3 ps in the
flow's view (43 cells resized, most to a faster Vt), mended 384 slew
misses, and put in 211 hold buffers; 711 routed nets lost their wires, and
the stage's full route on the guides then began.

Resumed run
-----------

The ECO's full route was ended by the stop of its session. ``make signoff``
was started again in the checkout of commit 80958d9 on the same build folder:
every stage of both levels up to the top's final database kept its result by
content, and the top's ECO ran again from its start, since its stage had not
written its key. Its session repeated the figures above (setup -46.4 ps
before its repairs, 384 slew misses, 211 hold buffers, 711 nets unrouted).

While the ECO's route ran, the shift constraints changed (commit 1850274):
``test_mode`` is held at 1 on every load of its net but the AXI clock gate's
test enable, so that the timer passes ``shift_top``'s rising edge to the AXI
registers, which before had no timed path in that mode. No stage up to the
ECO reads the shift constraints; the hold stage (its flat timing) and the
closure ECO read them, and both began after the change, so the top's final
database is that of commit 1850274's constraints.

The bank's sign-off in build/signoff ran beside the ECO's route on cores 8
to 14 (7 jobs), as ``make signoff`` would have run it after the top::

    SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its shift variant's power and drop gave the 'tool:' row's message once
more, with the own check in its stead::

    PASS  shift_power: vce_bank shift 3.65 mW, drop VDD 0.090%, VSS 0.096% against 0.8%

Hold stage and closure ECO
--------------------------

The hold stage's flat timing asked for no swap it could keep (flat hold at
FF in func -1.7 ps, on the fill path's input registers). Its own view, the
flow's constraints with both corners loaded, read the ECO's result at::

    Hold ECO: worst setup 10.1 ps, worst hold -6.7 ps, 66 endpoints under 0
    Hold ECO: 1 swaps, worst setup 10.1 ps, worst hold -6.7 ps, 65 endpoints under 0

since it only slows the cells of a data path, and the cells on these paths
(from the banks' ``pend_value`` and ``wb_data`` outputs into the PUB append
registers and the writeback stages) were already RVT hold buffers and
AO21x1_R. A later session with sign-off's functional constraints at FF alone
on the hold stage's result read -6.71 ps, 82 endpoints under 1 ps.

The closure ECO, which repairs the shift mode, found no shift hold miss
(+2.97 ps at FF) and added one buffer for slew at SS, so it routed the top
again on the guides: 0 violations in 1 h 37 min (12 threads, peak
23.9 GB). Its checks on its own extraction read::

    FIX found shift fast: worst setup 501.71 ps, worst hold 2.42 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found func fast: worst setup 350.60 ps, worst hold -6.64 ps, 63 endpoints under the hold margin of 1.0 ps
    FIX found func slow: worst setup 8.27 ps, worst hold 9.01 ps, 0 endpoints under the hold margin of 1.0 ps

``make signoff`` stopped here, its processes ended; the top was then signed off on this
database (signoff 1.6d, 8 jobs on cores 0 to 7)::

    fail hold/func/FF: -0.006638 ns (at least 0), u_bank2/pend_value[9] to u_pub2.append_value[9]$_DFF_P_/D; 43 of 15932 endpoints miss, by 0.105 ns in all
    SIGNOFF FAIL vce_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, drc and lvs included. The record's misses were
the new figures of this top (the miss latency 10, the shift constraints'
new exception and its 10 ns bound, wire length 507,870 um against
486,000 um). The own flat timing on the same views read func FF hold
-1.6 ps (13 endpoints, the fill path's input registers from
``mem_fill_*``), everything else met (func SS setup +12.4 ps).

Hold trim
---------

The hold trim (``make top-trim``, commit 11547ab) swaps Vts only. A trial on
the closure ECO's result showed that clock-path swaps carry it: each
BUFx4f delay buffer from LVT to SLVT on the capturing register's clock path
gave about 1 ps at FF (2.5 ps for one with 22 sinks), with setup at SS to
those sinks 78 ps or more. Its flat step read::

    flat hold: func FF worst -1.56 ps, 33 top endpoints and 0 inside the banks under 1.0 ps
    flat hold: shift FF worst 2.42 ps, 0 top endpoints and 0 inside the banks under 1.0 ps

The 33 targets all reached a goal of 4.18 ps in the top's own view (their
own slack plus the flat shortfall). The sessions then read::

    TRIM 40 swaps in func at fast, 40 in all; 0 endpoints under their goal, 0.00 ps short in all
    TRIM 0 swaps in shift at fast, 40 in all; 0 endpoints under their goal, 0.00 ps short in all
    TRIM setup in func at slow: worst 8.27 ps before the 40 swaps, 17.10 ps after them, floor 8.27 ps
    FIX found shift fast: worst setup 501.71 ps, worst hold 1.41 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found func fast: worst setup 351.86 ps, worst hold 1.41 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found func slow: worst setup 17.10 ps, worst hold 7.68 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX found shift slow: worst setup 398.41 ps, worst hold 7.68 ps, 0 endpoints under the hold margin of 1.0 ps

The 40 swaps: 14 BUFx24 and 11 BUFx4f clock buffers from LVT to SLVT, the
clock gates of PUB 2's append registers and of the lower writeback stage
from RVT to LVT, and 13 BUFx2 input buffers of the fill path from LVT to
RVT. A first run of the stage let the target list's mode field overwrite the
session's mode, so its shift session took the functional targets as its own
(31 needless swaps); it was run again after the fix, and only the second
run's result stands.

Sign-off of the trimmed top
---------------------------

``signoff run signoff/vce_top.toml`` (signoff 1.6d, 9 jobs on cores 0 to 8)
on the hold trim's result::

    PASS  slack        36 of 36 items passed, 250 s
    FAIL  record       21 of 26 items passed, 0 s
            fail bench_miss_latency_cycles: 10, recorded as 9 (within 0.18)
            fail excepted_endpoints: 9, recorded as 8 (within 0.02)
            fail exceptions: 8, recorded as 7 (within 0.02)
            fail max_delays_ns: 11.25, recorded as 1.25 (within 0.025)
            fail wire_length_um: 5.0787e+05, recorded as 4.86e+05 (within 9.72e+03)
    SIGNOFF FAIL vce_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record's five misses are this top's own figures: the miss latency of
both victim cases, the shift constraints' bound on the AXI gate's test
enable (one more exception and endpoint, and its 10 ns bound as the largest
maximum delay) and the new floorplan's wire. A run with ``--record`` (8
jobs on cores 0 to 7, its own output folder) wrote them::

    SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the first run: setup +17.1 ps at SS in func (the miss arbiter into
bank 3's ``miss_ready``) and +398.4 ps in shift; hold +1.4 ps at FF in both
modes (``u_wb_path.u_stage_upper.out_data[116]`` into the east stage), +7.7 ps
at SS, +4.2 ps at TT; worst slew 285.8 ps at SS, clock pins 47.8 ps at TT;
295.1 mW on the workload and a static drop of 1.16% on VDD and 1.47% on VSS;
0 DRC and LVS errors; wire 507,871 um. The shift variant's power and drop
(``-D power=shift -D variant=-shift --only power,ir``, cores 9 to 13)::

    PASS  power        3 of 3 items passed, 386 s
    PASS  ir           2 of 2 items passed, 651 s

at 24.22 mW, 0.35% on VDD and 0.28% on VSS. The bank's shift variant gave
the 'tool:' row's message once more (cores 12 to 14, before the top's runs).

A session of the closure ECO's scripts (one corner, sign-off constraints) on
the final database read the slew at the banks' 1,588 input pins: at most
113.6 ps at SS (``u_bank0/scan_in[3]``) and 83.6 ps at FF
(``u_bank0/upd_id[4]``), the same in both modes, none over 320 ps.

The own checks (``python3 signoff/checks/run_all.py``, cores 8 to 14)::

    PASS  plain_channels/vce_top: 8 macros, widest channel without cells 4.32 um, limit 12 um
    PASS  hold_buffers: hold buffers are 6.50% of the cell area, limit 10% (vce_top 4861 buffers, 461.2 of 7103 um2; vce_bank 2697 buffers, 196.6 of 3020 um2 x4)
    PASS  shift_sim: vce_top: PASS 26 chains, 18104 bits checked, 18386 ones loaded; capture changed 9035 of 18304 bits, the same with clk_axi_phase low and high, and 1 AXI clock gate passed every shift_top edge
    PASS  flat_timing: in ps func SS WNS 20.4 WHS 7.7, shift SS WNS 400.7 WHS 7.7, func FF WNS 354.0 WHS 1.4, shift FF WNS 501.7 WHS 1.4
    PASS  shift_power: vce_bank shift 3.65 mW, drop VDD 0.090%, VSS 0.096% against 0.8%
    19 passed, 0 failed

The paired-PUB floorplan thus closes the plain channels (4.32 um, where
clean_01 left 90.8 um), and the flat targets of the trim closed flat hold
(+1.4 ps, from -1.56 ps).

The top's shift variant was then run whole with ``--record`` (8 jobs on
cores 0 to 7), which wrote its figures into runs/signoff.csv as well::

    SIGNOFF PASS vce_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` wrote the top's own views of this top (one corner a
session, each timed back as one cell) and 56 files under build/handoff/.
