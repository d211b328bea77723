clean_02: the top with the PUB macros in pairs, by make signoff
================================================================

Run clean_01's final top failed the plain channel check: its placement left
the gaps between PUB 0 and PUB 1 (35.9 um) and between PUB 2 and PUB 3
(90.8 um) without cells, against 12 um. With each PUB at its bank's height
the PUB column always has gaps over 12 um, and nothing draws the placer east
of the SRAMs' pins. The floorplan now stands PUB 0 and PUB 1 on the core's
south edge and PUB 2 and PUB 3 on its north edge, each pair two halos
(4.3 um) apart (flow/vce_top/macros.tcl). A placement trial of that
arrangement in a scratch build passed the check (widest 4.34 um) and read
setup +131.5 ps with ideal clocks, against +149.1 ps for clean_01's
placement.

``make signoff`` runs in a fresh clone of main with the new floorplan,
pinned to cores 0 to 11 for the flow. Its build folder began with copies of
clean_01's bank and top folders, so that the bank and the top's synthesis,
whose inputs are unchanged, kept their keys; the top re-keyed from its
floorplan.

Floorplan check
---------------

scripts/check_floorplan.py now holds the pairs (item macros/pub) in place of
each PUB at its bank's height. On clean_01's placed top it fails::

    FAIL  floorplan/macros/pub: PUB macros against the east edge, PUB 0 and 1 on the core's south edge and PUB 2 and 3 on its north edge, two halos apart

and on this run's placed top it passes, with channels, halos, outline and
pins. On both placed tops the script's scan/chains item reads 42 chains of
1 to 688 flops and fails: at the top, 16 of the heads are the retiming flops
behind the banks' scan outputs, whose chains run inside the banks, which the
script does not read. The top's chains are judged by the own check
scan_chains on both levels' netlists.

Top, in the flow's own view
---------------------------

==============================  ==========  ==========  =======================
Stage                           Setup, ps   Hold, ps    Notes
==============================  ==========  ==========  =======================
tree                            .           repaired    3,727 hold buffers
                                                        (4,084 in clean_01);
                                                        clock balance: sinks
                                                        from 750 to 794 ps
                                                        (731 to 771)
global route, after repair      -3.7        repaired    no overflow; from
                                                        -36.5 ps, 812 hold
                                                        buffers (573); wire
                                                        600,751 um (567,820)
==============================  ==========  ==========  =======================

The own check of plain channels on the global route's database::

    PASS  plain_channels/vce_top: 8 macros, widest channel without cells 4.34 um, limit 12 um

Detailed routing started with no overflow and setup 3.7 ps short in the
flow's estimate at global route, which clean_01's ECO and detailed route
turned into +12.8 ps.

First attempt: the detailed route stopped
-----------------------------------------

The router ended its first pass (18,192 violations, 22 min on 12 threads)
and then stopped::

    Error: net203 1 pin not visited #guides = 13
    INSTTERM: (INST/CELL/TERM/NET) u_pub0.u_chain_ram.u_macro_204 TIEHIx1_ASAP7_75t_L H net203
    [ERROR DRT-0206] checkConnectivity error.

net203 ties PUB 0's ``wmask_in[7]`` high. The new macro script put PUB 0 at
the core's south edge, y = 1.080 um, which is 0.024 um off the M4 tracks
(0.048 um) that its pins stand on; clean_01 had it at 1.152 um, on them, and
the trial had gone only to placement. The script now puts every PUB on the
M4 tracks, PUB 0 at the first track above the core's edge (1.104 um), and
the floorplan check's macros/pub item asks for it: on the first attempt's
placed top it now fails. The run starts again from the floorplan.

Second attempt
--------------

``make signoff`` was started again in the same clone on the commit that
puts the PUBs on the tracks; the top re-keyed from its floorplan.

==============================  ==========  ==========  =======================
Stage                           Setup, ps   Hold, ps    Notes
==============================  ==========  ==========  =======================
tree                            .           repaired    clock balance: sinks
                                                        from 748 to 787 ps,
                                                        1,579 delay cells;
                                                        hold repair found
                                                        3,703 endpoints and
                                                        stopped at -4.5 ps
                                                        (RSZ-0064), area +0.8%
global route, after repair      -4.9        repaired    no overflow; from
                                                        -50.1 ps (worst at
                                                        ``u_bank0/scan_en``,
                                                        which the flow's
                                                        constraints leave
                                                        free and sign-off's
                                                        func mode holds),
                                                        1,301 hold buffers;
                                                        wire 590,347 um
==============================  ==========  ==========  =======================

The detailed route ended with 0 violations in 1 h 58 min on 12 threads
(peak 26 GB); its violations after each pass were
``22039 4841 4033 216 12 7 3 3 0`` (clean_01: ``21468 4625 3540 145 18 6 6
0`` in 1 h 25 min).

The ECO stage then stopped in its clock edits::

    ECO clock: clone_1_u_clock_ctrl.u_mux_top.u_select_inv at 9.342 199.530 for the select of clone_1_u_clock_ctrl.u_mux_top.u_mux
    Error: eco_timing.tcl, 53 ECO clock: clone_1_u_clock_ctrl.u_mux_top.u_mux still lags 273.3 ps on B1 against 307.8 ps on A1 after 8 buffers

The tree builder's clone of the top's partition clock mux stands at the
west strip's north end, and clk reaches its A1 pin 307.8 ps after the mux's
(224.6 ps on top_eco_05), while its shift clock on B1 comes through repair
buffers only. The edit adds delay buffers on B1 until the two lags agree,
and stopped at its limit of 8 with 34.5 ps still short. The limit is now
16, which the stage's key takes in; the route kept its key, and
``make signoff`` went on from the ECO.

Third attempt, from the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone's edit took 10 buffers (B1's lag from 150.4 to 307.8 ps, A1's
307.8 ps). The ECO's repairs took setup from -36.1 ps (with the
slew-limited bank views) to +10.4 ps at SS and put in 118 hold buffers;
605 nets were unrouted, and its full route on the guides ended with 0
violations (``22877 4770 3835 237 19 5 5 0``). The hold stage followed. The
closure ECO's timing of the hold stage's result read, in its own log::

    FIX found shift fast: worst setup 508.20 ps, worst hold 3.02 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX before func slow: worst setup 21.51 ps, worst hold 4.50 ps, 0 endpoints under the hold margin of 1.0 ps
    FIX: 0 cells added, 0 routed nets unrouted

so it added nothing, and then routed every net again on the guides, as it
always does. That route, the top's sign-off and the own checks had not
ended when this record was written: the run has no sign-off figures.

The tree's hold repair reported 10 buffers inserted at its end, although
its own table had counted up to 1,771 before its last line; the table's
count is not traced further here.

Bank sign-off and release runs
------------------------------

The bank, unchanged, ran ``signoff run --release`` in this clone (outside
build/signoff, on three cores, 22 min)::

    SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its shift variant under ``--release``::

    SIGNOFF FAIL vce_bank-shift (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

on the 'tool:' row's cause. The bank's shift variant (``--only power,ir``)
gave the row's message once more on 2026-12-28::

    fail period/clk: the workload test=shift runs clk at 1.25 ns, and the mode shift signs it off at 10 ns; pass the bench that period in power.workload
