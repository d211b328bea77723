top_eco_04: flat Vt swaps and the hold ECO on the routed top of top_eco_03
=========================================================================

``make top-hold`` with the flow of commit 2bd4798 on 8 threads, on the
routed top of run top_eco_03 (its ECO's result in eco/, which did not run
again) and the bank of bank_route_04. The stage took 17 minutes.

Cause
-----

The own check flat_timing read setup -5.5 ps at SS in func on top_eco_03
(2 endpoints), from the miss arbiter's ``requests_seen[1]`` and
``arbiter_hold`` registers through bank 3's and bank 0's ``miss_ready``
input into ``u_seq.u_miss_gate.u_icg/ENA``, the enable of the bank's miss
clock gate. The top's own sign-off, which times each bank by its Liberty
view, read +11.1 ps on the same path.

The bank's views give each input one scalar setup and hold constraint. On
``miss_ready`` the slow view's setup is 317.72 ps. An sta session on the
routed bank with the sign-off SDC, but without its derates, with an ideal
slew on ``miss_ready`` and ``clk`` and no input delay, gives the same
figure: 431.10 ps of data path to the gate's enable, plus 76.13 ps of the
gate's setup, less 189.51 ps of clock to the gate (317.72 ps). The bank's
own timing, with the derates and the BUFx4 port driver, gives 359.3 ps
(456.9 + 76.13 - 173.7 ps). The view thus leaves out the derates on the
bank's side of the path, which the flat design counts. The bank itself
meets the path at +26.9 ps in its own sign-off session, with its input
budget of 500 ps.

No wire or bank needs to change to close the path: the top's part of it
(the arbiter logic and the four repeaters to the bank's pin) had cells of
the slower Vts on it.

Flat setup swaps
----------------

``scripts/flat_vt_eco.py`` times both levels flat from the flow's own
results (the top's eco/6_final.v and 6_final.spef, the bank's final views),
with the own check's session and one SPEF joined across the bank edges
(3,128 nets joined). At SS in each mode,
``flow/scripts/flat_vt_swaps.tcl`` gives a top-level combinational cell on
the worst path of each endpoint under 10 ps the next faster Vt, and keeps a
swap only if it raises that endpoint::

    propose func SS: wns -5.5 -> 10.8 ps, 4 added, 0 endpoints left under the margin
      wire9466 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, u_bank3/u_seq.u_miss_gate.u_icg/ENA -5.5 -> 2.5 ps
      _34187_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L, u_bank0/u_seq.u_miss_gate.u_icg/ENA -1.2 -> 8.6 ps
      wire9465 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, u_bank3/u_seq.u_miss_gate.u_icg/ENA 2.5 -> 10.8 ps
      _34190_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_SL, u_bank0/u_seq.u_miss_gate.u_icg/ENA 8.6 -> 17.6 ps
    propose shift SS: wns 298.7 -> 317.5 ps, 0 added, 0 endpoints left under the margin
    verify func FF: whs -8.1 -> -8.1 ps, 4 of 4 kept
    verify shift FF: whs -8.1 -> -8.1 ps, 4 of 4 kept

At FF no swap lowered a hold path through its cell under 5 ps, so all four
were kept. The worst hold at FF (-8.1 ps) is the ECO's route's miss that
the hold swap below mends. A trial session on the sign-off views of
top_eco_03, with nine hand-picked swaps on the same two paths, had read
+11.8 ps flat at SS and an unchanged hold at FF before the stage was
written.

Hold ECO
--------

``flow/scripts/eco_hold_vt.tcl`` then made the four swaps on the routed
database (each pair of masters checked for one footprint) and ran its hold
swaps on the rest, in the top's own view::

    Hold ECO: 4 flat setup swaps, worst setup 10.5 -> 10.5 ps, worst hold -8.1 -> -8.1 ps (the top's own view)
    Hold ECO: worst setup 10.5 ps, worst hold -8.1 ps, 2 endpoints under 0
    Hold ECO: u_clock_ctrl.u_core_reset_sync.q$_DFF_P_ SDFHx4_ASAP7_75t_L -> SDFHx4_ASAP7_75t_R,
      u_wb_path.u_stage_upper.out_valid$_SDFFE_PN0P_/D hold -8.1 -> 1.8 ps, worst setup 10.5 ps
    Hold ECO: 5 swaps, worst setup 10.5 ps, worst hold 1.8 ps, 0 endpoints under 0

The hold swap is the one of top_eco_03. The database keeps every wire.

Sign-off
--------

``signoff run signoff/vce_top.toml -j 6 --record`` and the shift variant
(``-D power=shift -D variant=-shift -j 6 --record``) on eco_hold/ (checkout
of 2bd4798, signoff 1.6d, with only the bank's full run of bank_route_04
beside them under build/signoff) both end in SIGNOFF PASS, 29 checks
passed:

==========================  ======================  ======================
Figure                      top_eco_03, hold ECO    top_eco_04
==========================  ======================  ======================
setup, SS, func             +11.1 ps                +11.1 ps
setup, SS, shift            +332.1 ps               +351.0 ps
hold, FF, func              +1.8 ps                 +1.8 ps
hold, FF, shift             +1.8 ps                 +1.8 ps
pins over 320 ps, SS        0 (301.6 ps)            0 (301.6 ps)
clock pins at TT            44.5 ps                 44.5 ps
static drop, func           1.10% / 1.34%           1.10% / 1.34%
power, func                 295.5 mW                295.5 mW
static drop, shift          0.30% / 0.26%           0.30% / 0.26%
power, shift                24.2 mW                 24.2 mW
DRC, LVS                    pass                    pass
==========================  ======================  ======================

The top's own worst setup path lies elsewhere and did not move; the record's
figures (runs/signoff.csv) came out the same.

Own checks
----------

``python3 signoff/checks/run_all.py`` on the same databases: 18 passed, 1
failed.

- flat_timing passes: setup +10.8 ps at SS in func (-5.5 ps on
  top_eco_03), on the same path from ``u_miss_arbiter.requests_seen[1]``
  into bank 3's miss clock gate; +317.5 ps in shift; hold +1.0 ps at FF in
  func and +1.8 ps in shift, as before. The check's own SPEF join (from
  sign-off's extraction) and the ECO's (from the flow's) read the same
  slack.
- plain_channels/vce_top still fails on the empty strip north of
  ``u_pub3.u_chain_ram``: the swaps change no placement.
- clock_skew, scan chains (688 to 702 flops), shift simulation of all 26
  chains, shift phases (at least 1,773 ps apart at SS), cell estimates
  (48,304 placed at the top), SLVT share (8.6%) and hold buffers (6.87%)
  read as on top_eco_03.
