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

Bank shift power
----------------

The bank's shift variant (``--only power,ir``) gave the 'tool:' row's
message once more on 2026-12-28::

    fail period/clk: the workload test=shift runs clk at 1.25 ns, and the mode shift signs it off at 10 ns; pass the bench that period in power.workload
