top_eco_03: ECO on the routed top of top_route_03 with a full route, and its hold ECO
=====================================================================================

``make top-eco`` and then ``make top-hold`` on the routed top of
top_route_03 (T6 RTL, bank of bank_route_04 with the corrected views), with
the flow of commits 5077f32 and f68f4ef on 8 threads.

Repair session
--------------

The same session as in run top_eco_02, from the same database and
scripts, with the same figures: 453 slew buffers in 384 nets, 51 setup
endpoints repaired, 145 hold buffers, 625 nets to reroute, setup +10.2 ps
and hold +5.0 ps in the flow's view with the changed nets timed without
wires.

Route
-----

The incremental route had stopped on DRT-1231 in its third pass in every
attempt of top_eco_02 (see that record). A session between the repairs and
the route (``flow/vce_top/eco_unroute.tcl``) now destroys the wires of
every signal and clock net and keeps the repair session's guides, so that
the router runs a full route on them::

    ECO unroute: 48750 of 50095 signal and clock nets unrouted, 49977 nets with guides

Every net with two or more pins had a guide. Violations after each pass,
on 8 threads (the route of top_route_03 beside it)::

    top_eco_03    24927  5234  4431  334  89  6  3  3  0    2 h 11 min
    top_route_03  24022  5138  4131  268  31  11  0         2 h 07 min

No pin lacked an access point. The route session then read, on its own
extraction with both corners loaded::

    worst slack max -7.9
    worst slack min -8.1
    ECO: 6 cells swapped to a faster Vt
    worst slack max 10.5
    worst slack min -8.1

and the hold guard took back none of the six swaps (none left a cell under
5 ps of hold). The full route changed every wire, so the hold that the
repair session had met on estimated wires for the changed nets moved on the
others.

Sign-off of the ECO's result
----------------------------

``signoff run signoff/vce_top.toml -j 10 --record`` on eco/ (this
checkout, signoff 1.6d) read hold at FF in func and shift as the flow did::

    hold/func/FF: -0.008082 ns (at least 0), u_clock_ctrl.u_core_reset_sync.q$_DFF_P_/QN
    to u_wb_path.u_stage_upper.out_valid$_SDFFE_PN0P_/D; 2 of 15932 endpoints miss, by 0.008651 ns in all

with setup +11.1 ps at SS, and every other timing, electrical, clock, DRC
and LVS check passing. Its power (35.3 mW) and drop (1.13%) are not the
top's: sign-off takes each bank's power from the bank's latest full run on
the same GDS, and that was a run of the bank's shift variant, which has no
power figure, so the banks counted at 0 mW. Its levels check failed on the
same run. The bank's variant runs were moved out of build/signoff before
the next run, and these figures are not used.

Both misses start at the core reset synchronizer's output flop (SDFHx4,
LVT), whose 68 ps path through one AOI21 (already RVT) meets a capture
clock that comes 68 ps later through the balance's delay buffers.

Hold ECO
--------

``make top-hold`` (``flow/scripts/eco_hold_vt.tcl``, flow variant
eco_hold) gives cells on the worst hold path of each miss the next slower Vt
of the same cell. In the kit's LEF, SDFHx4 in LVT and RVT differ only in
the Vt layer (the macros compared line by line), so no pin or wire moves::

    Hold ECO: worst setup 10.5 ps, worst hold -8.1 ps, 2 endpoints under 0
    Hold ECO: u_clock_ctrl.u_core_reset_sync.q$_DFF_P_ SDFHx4_ASAP7_75t_L -> SDFHx4_ASAP7_75t_R,
      u_wb_path.u_stage_upper.out_valid$_SDFFE_PN0P_/D hold -8.1 -> 1.8 ps, worst setup 10.5 ps
    Hold ECO: 1 swaps, worst setup 10.5 ps, worst hold 1.8 ps, 0 endpoints under 0

The slowest setup path from that flop, into the banks' ``rst_n``, went from
+245 to +209 ps. The margin left on hold is 1.8 ps in the flow's view.

Sign-off
--------

``signoff run signoff/vce_top.toml -j 12 --record`` on eco_hold/ (checkout
of f68f4ef, signoff 1.6d, with only the bank's full run of bank_route_04
beside it under build/signoff) ends in SIGNOFF PASS, 29 checks passed:

==========================  ======================  ======================
Figure                      top_eco_01              top_eco_03, hold ECO
==========================  ======================  ======================
setup, SS, func             +8.8 ps                 +11.1 ps
setup, SS, shift            .                       +332.1 ps
hold, FF, func              -2.8 ps (1)             +1.8 ps
hold, FF, shift             +3.3 ps                 +1.8 ps
pins over 320 ps, SS        0 (296.5 ps)            0 (301.6 ps)
clock pins at TT            41.6 ps                 44.5 ps
static drop, func           1.10% / 1.33%           1.10% / 1.34%
power, func                 294.1 mW                295.5 mW
DRC, LVS                    pass                    pass
==========================  ======================  ======================

The figures went into the sign-off record (runs/signoff.csv). The shift
mode as a variant (``-D power=shift -D variant=-shift --only power,ir``)
draws 24.2 mW and drops 0.30% on VDD and 0.26% on VSS, with each bank at
the 3.654 mW of the own check shift_power on bank_route_04.

Own checks
----------

``python3 signoff/checks/run_all.py`` on the same databases: 17 passed, 2
failed.

- flat_timing: setup -5.5 ps at SS in func on 2 endpoints (TNS -6.8 ps),
  from ``u_miss_arbiter.requests_seen[1]`` and ``arbiter_hold`` through bank
  3's and bank 0's ``miss_ready`` input into ``u_seq.u_miss_gate.u_icg/ENA``,
  a clock-gating check with 76 ps of setup; the path spends about 410 ps
  inside the bank after its input buffer. Hold is met (+1.0 ps at FF in
  func, +1.8 ps in shift), and shift setup too.
- plain_channels/vce_top: the strip north of ``u_pub3.u_chain_ram`` up to
  the core's top edge, 8.4 um wide and 86.4 um tall, holds no cell. The
  routed top of top_route_03 shows the same strip empty before the ECO.
- clock_skew passes: clk 85 ps flat at SS with the banks' registers (121 ps
  on top_eco_01), shift_top 85 ps, shift_bank3 72 ps, the shift phase
  generator's group 27 ps.
- Scan chains 688 to 702 flops (2.0% apart), shift simulation of all 26
  chains on the final netlists (18,104 bits), cell estimate 48,304 placed
  at the top (+12.3% against 43,000).
