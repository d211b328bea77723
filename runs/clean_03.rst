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
