top_eco_06: shift clock balance of the cloned partition clock mux
=================================================================

The top's ECO and hold stage (``make top-hold``) again on the routed top of
run top_route_04, with one new edit in flow/vce_top/eco_clock.tcl: delay
buffers ahead of the shift clock input of each clone of a partition clock
mux. Everything else in the flow is that of run top_eco_05, on 12 threads.

Cause of shift_top's skew on top_eco_05
---------------------------------------

Read in sta on the sign-off views of top_eco_05 (both levels' netlists, the
joined SPEF of the own checks, the shift constraints, SS). The register
arrivals on shift_top fall in two groups: 870 registers at 1,388 to
1,410 ps, the rest at 1,440 ps and later (latest 1,518.7 ps, PUB 2's free
map). The 870 are the registers below ``clone_1_u_clock_ctrl.u_mux_top.u_mux``
(counted on the netlist from the clone's output through buffers, inverters
and clock gates), the clone that the tree builder made of the top's
partition clock mux for the west strip.

Below the muxes the tree is the same in both modes, so each mux's output
sets where its registers stand. The clone's two inputs come by different
paths:

- A1 (clk): from ``clkbuf_1_0_0_clk`` through eight of the tree builder's
  delay buffers (``clkbuf_delay_1316`` and ``clkbuf_delay_99`` to ``_105``,
  BUFx4f L) and a repair buffer, which balance its registers against the
  mux's in func;
- B1 (shift clock): from the shift phase generator's flop through an
  inverter and three repair buffers only.

Latest rising arrivals at SS, the clone against the mux:

==========================  =========  =========  ========
Pin                         Mux, ps    Clone, ps  Lag, ps
==========================  =========  =========  ========
A1, func (clk)              246.6      471.2      224.6
B1, shift (clk falling)     956.6      1,126.4    169.8
Y, func (clk)               297.5      509.7      212.2
Y, shift (shift_top)        1,006.8    1,172.7    165.9
==========================  =========  =========  ========

So the clone's output, and its registers, stand 46 ps less late behind the
mux on shift_top than on clk: shift_top read 130.3 ps of skew where clk read
88.4 ps. A trial in the same sta session, with two BUFx4f L cells put ahead
of the clone's B1 before the constraints were read (no wire), moved B1 by
25.3 ps and the clone's output by 15.7 ps at SS; shift_top's spread over
registers and SRAMs went from 151.9 to 136.3 ps at SS, 100.9 to 94.4 ps at
TT and 74.4 to 71.8 ps at FF. The same buffers put in after the constraints
moved nothing: the timer kept the generated clocks' source latency from
before the edit, so that trial was discarded.

The edit
--------

For each clone of a partition clock mux, eco_clock.tcl reads the clone's lag
behind its mux on A1 and on B1 (latest rising arrivals at the slow corner,
in the repair session on the routed database's extraction), then puts BUFx4f
L cells, the tree builder's delay cell, beside the clone ahead of B1, one at
a time, until the lag on B1 is within half a buffer of the lag on A1::

    ECO clock: clone_1_u_clock_ctrl.u_mux_top.u_mux lags the mux by 234.7 ps on A1 and 230.4 ps on B1, 173.2 ps before its 4 shift clock buffers

(the repair session's own timing reads lags about 10 ps longer than the sta
session above, before the repairs). The four buffers stand ahead of the
clone's B1 as ``clone_1_shift_delay_*`` in the final netlist, and the
clone's tree still serves 870 registers.

Repair session and route
------------------------

The repair session (the flow files of commit 1a81a08, ``make top-hold`` on
12 threads) started
from the same database and read the same figures as run top_eco_05: worst
slack -9.1 ps (setup) and -6.6 ps (hold); 371 nets over their slew or
capacitance limit (446 buffers, 3 cells resized), 6 setup endpoints (3 Vt
swaps, +11.8 ps), 160 hold endpoints (148 buffers, +5.0 ps). The edits
ahead of the repairs gave the lines of top_eco_05 and the new one above.

The unroute session found guides on every net with two or more pins::

    ECO unroute: 48639 of 49887 signal and clock nets unrouted, 49770 nets with guides

The full route on those guides took 2 h 03 min on 12 threads (peak
24.0 GB), against 1 h 44 min in top_eco_05. Violations after each pass::

    23025  4846  3960  193  6  1  1  0

The route session's extraction, Vt swaps for setup and hold guard:

==========================  =========  ========
Step                        Setup, ps  Hold, ps
==========================  =========  ========
routed                      +7.6       +3.4
6 Vt swaps for setup        +10.1      +1.2
2 of the 6 taken back       +7.8       +3.4
==========================  =========  ========

The two taken back were again the hold buffers ``hold6071`` (1.2 ps) and
``hold6080`` (3.0 ps), returned to HB4xp67.

Hold stage
----------

Flat timing of both levels (the top's ECO result and the bank of
bank_route_04, one joined SPEF) asked for no faster Vt this time::

    flat ECO: propose func SS: wns 11.3 -> 11.3 ps, 0 added, 0 endpoints left under the margin
    flat ECO: propose shift SS: wns 408.4 -> 408.4 ps, 0 added, 0 endpoints left under the margin
    flat ECO: verify func FF: whs 3.4 -> 3.4 ps, 0 of 0 kept

and the hold swaps found nothing to do::

    Hold ECO: 0 swaps, worst setup 7.8 ps, worst hold 3.4 ps, 0 endpoints under 0

The final database is therefore the ECO's route with no Vt swap after it.

Sign-off
--------

``signoff run signoff/vce_top.toml --record`` and the same for the shift
variant (``-D power=shift -D variant=-shift --record``), signoff 1.6d, on
the final database, from the checkout of commit 1a81a08 with the pending
list of this record's commit, side by side on 6 cores each, with the bank's
full run of bank_route_04 beside them::

    SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vce_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(the record check has nothing to judge in a run that writes the record; both
rows of runs/signoff.csv were written again).

=============================  ==================================================
Figure                         Value
=============================  ==================================================
setup, func, SS                +8.6 ps (``up_data[123]`` to the crossbar's
                               ``waits_for[2]`` of lane 3, slot 0); +11.5 ps on
                               top_eco_05
hold, func and shift, FF       +3.4 ps (``u_fill_path.input_entry[160]`` to
                               ``g_queue[2].stored[160]``); +3.1 ps on top_eco_05
setup, shift, SS               +408.4 ps
slew                           0 pins over; worst 282.9 ps at SS
clock pins at TT               at most 46.0 ps
port skew                      clk 25.1 ps at SS (limit 62.5 ps); shift_top
                               21.9 ps (limit 500 ps)
power, func                    295.1 mW (banks at 65.03 mW each, their own run)
static drop, func              VSS 1.34% at PUB 0's SRAM, VDD 1.06% at PUB 1's
power and drop, shift          24.2 mW; VDD 0.38%, VSS 0.37% (both at the
                               shift phase generator's clock buffers)
DRC and LVS                    pass (258 rules; 49,889 nets, none open)
die                            74,854 um2 (goal at most 75,000)
cells placed                   48,083 at the top
wire length                    486,000 um (490,294 on top_eco_04's record)
=============================  ==================================================

Own checks
----------

The own clock skew check on the views of that sign-off run
(``python3 signoff/checks/clock_skew.py vce_top``)::

    shift SS shift_top: 6886 registers, late arrivals 1444.2 to 1521.1 ps, skew 76.9 ps (u_pub0.g_chain[2].tail_slot[4]$_DFF_P_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    shift TT shift_top: 6886 registers, late arrivals 1234.8 to 1295.0 ps, skew 60.2 ps (u_pub0.g_chain[2].tail_slot[4]$_DFF_P_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    shift FF shift_top: 6886 registers, late arrivals 1114.5 to 1163.7 ps, skew 49.1 ps (u_pub0.g_chain[2].tail_slot[4]$_DFF_P_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    func SS clk: 18058 registers, late arrivals 721.3 to 810.4 ps, skew 89.1 ps (u_bank3/u_tags.valid[49]$_SDFFE_PN0P_/CLK to u_pub2.free_map[14]$_SDFF_PN1_/CLK)
    PASS  clock_skew/vce_top: worst skew func clk 89 ps (18058 registers, SS), ... shift shift_top 77 ps (6886 registers, SS); limit 100 ps

shift_top went from 130.3 to 76.9 ps at SS (89.7 to 60.2 at TT, 68.4 to
49.1 at FF); the west strip's registers are no longer the earliest. clk
reads 89.1 ps, against 88.4 ps on top_eco_05.

All own checks (``python3 signoff/checks/run_all.py``) on the same
databases, beside the two release runs::

    19 passed, 0 failed

among them::

    PASS  flat_timing: in ps func SS WNS 11.3 WHS 15.7, shift SS WNS 408.4 WHS 15.7, func FF WNS 356.2 WHS 3.4, shift FF WNS 490.6 WHS 3.4
    PASS  shift_phases: ... SS 1851/1854/1736/1948/2350; TT 1839/1870/1778/1916/2408; FF 1836/1877/1802/1900/2437; least 1500
    PASS  plain_channels/vce_top: 8 macros, widest channel without cells 0.11 um, limit 12 um
    PASS  cell_estimate/vce_top: 48083 cells (taps, fill and macros aside), +11.8% against 43000, tolerance 25%
    PASS  shift_power: vce_bank shift 3.65 mW, drop VDD 0.090%, VSS 0.096% against 0.8%

Flat timing reads setup 2.7 ps better than sign-off's own view of the top
(+11.3 against +8.6 ps) on the same path, ``up_data[123]`` into lane 3's
``waits_for[2]``; on top_eco_05 it read 1.5 ps worse. Traced afterwards
(run top_views_01, a scratch probe): the west inputs' budget stands against
the mean arrival of clk at the registers (the constraints' at_mean_arrival),
which picks its reference register among the registers that the session
sees. With the banks as views it took ``u_pub0.rpl_value[16]`` (752.5 ps at
SS), flat it took a bank register (748.9 ps), so the input arrives 3.6 ps
earlier in flat timing and the slack reads 3.6 ps more (+7.7 against
+11.3 ps in the same timer). The least gap
between shift phases fell from 1,773 ps (top_eco_04) to 1,736 ps, against
1,500 ps.
