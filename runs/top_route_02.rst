top_route_02: top rebuilt on the bank's final views, for closure
================================================================

The top of 2153aef (RTL unchanged) was rebuilt from synthesis with the flow
of 3c3a6a8 and later, on 8 threads, against the views of the bank of run
bank_route_03 after its ECO. Each class of miss of top_route_01 got a
designed fix, judged at placement and global route before detailed routing
started.

Levels
------

The bank's views now come from its ECO result (eco/), and the top's stages
are keyed on them. The bank's abstract writes each M6 supply strap as 2.7 um
pieces: sign-off draws a hardened block's current at the middle of each of
its pin shapes, so with one shape a strap a bank's 92 mA was drawn on a
single line across its middle, which no top grid spread below about 2.5%.
The bank's database and GDS keep whole straps.

Power grid and bumps
--------------------

The bumps stand on a 50 um checkerboard over the whole outline (columns at
x = 41.7 + 50k um, rows at y = 25 + 50j um, 14 a rail), with three columns
over the banks and one over the east strip. M9 carries 5.25 um straps at
12.5 um pitch a net and M8 0.96 um straps at 2.92 um; over the banks M7
pairs every 2.7 um land on every bank strap piece with a 4 x 7 via array; the
PUB SRAMs get their own M5 to M7 grid, and the core's M5 is at 2.7 um. The
grid was designed by rebuilding it on the routed top of top_route_01 and
solving it with sign-off's instance powers, bump points and layer
resistances, which reproduced sign-off's 25.94% and 13.46% for the old grid:

====================================  ================  ================
Grid                                  func VDD / VSS    shift VDD / VSS
====================================  ================  ================
old grid (top_route_01)               25.94% / 13.46%   2.63% / 1.26%
new grid, bank pins as whole straps   2.47% / 2.60%     0.35% / 0.48%
new grid, bank pins in 2.7 um pieces  0.97% / 1.09%     .
====================================  ================  ================

Global route on the top's tree database with the new grid converged with
no overflow after 11 extra iterations (14 with the old grid); the grid takes
3.3% of M7's capacity, 7.0% of M5's and 2.4% of M6's.

Scan enable, fill broadcast and chains
--------------------------------------

In top_route_01 repair after global routing sized its fixes on straight
wires while the nets went round the bank column, extraction read the fill
broadcast's parallel wires up to 51% slower than global routing, and
nothing reported what repair left. Three scripts now build these nets:

- flow/vce_top/scan_enable.tcl builds the scan enable from the AND of the
  retimed enable and test_mode as a trunk round the column to each region,
  spines of repeaters, branches and leaves of at most 24 pins within 20 um::

      Scan enable: east 6375 pins, 1 trunk, 5 spine and tap, 59 branch and 288 leaf buffers
      Scan enable: west 880 pins, 4 trunk, 2 spine and tap, 7 branch and 37 leaf buffers
      Scan enable: 417 buffers, worst slew at a sink 88 ps (placement estimate)

- flow/vce_top/fill_repeaters.tcl gives every bank fill pin a BUFx4f 3 um
  off the bank's edge, fed by trunks shared by neighbouring banks::

      Fill repeaters: 266 broadcast bits on 266 feed, 492 leg, 524 trunk and 1052 repeater buffers, 169 buffers of placement's repair removed

- flow/scripts/scan_stitch.tcl, with SCAN_REGION_MACROS set, stitches the
  top's chains by region (west strip, north band, east strip) and takes any
  hop that would cross the bank column round it through repeaters::

      Scan stitch: 10 chains on u_clock_ctrl.u_mux_top.u_mux/Y, 688 to 688 flops, by region round vce_bank, 5 hops round it through 17 repeaters

Repair after global routing keeps a 35% slew margin, and the pins still over
their limits at global-route parasitics are written to a report before
detailed routing; it was empty.

In a trial on the old bank views, global route of these scripts showed no
pin over 320 ps on the scan enable, fill and chain nets (154 pins over, worst
968 ps, in top_route_01), and chains of 672 to 688 flops.

Clock tree
----------

The balance window is 30 ps in steps of one BUFx4f, each chain of delay
cells serves pins within a 20 um square (one chain for pins 80 um apart
gave the 98.8 ps clock-pin slew of top_route_01), and no delay goes ahead
of a partition clock mux, since the muxes pass clk only in func (shift_top
skew 142 ps in top_route_01)::

    Clock balance, pass 1: sinks from 419 to 790 ps
    Clock balance, pass 1: 1072 delay cells
    Clock balance, pass 5: sinks from 762 to 811 ps
    Clock balance: 1496 delay cells in all

Chains slower than their steps pushed the latest sinks 21 ps past the first
pass's target, so the sinks spread 49 ps on placement estimates against the
30 ps window.

Global route
------------

No overflow after 5 extra iterations, usage 18.1% (M7 13.5%). In the
flow's two-corner view after repair: setup +0.15 ps, hold +5.0 ps, with 589
more hold buffers.

Not done in this record: the detailed route, the final database, sign-off,
flat timing and the own checks on this top. The west inputs' hold: before
repair after the tree the lane registers missed hold by up to 130 ps.
In top_route_01 the same inputs' registers sat 88 ps behind the register
whose arrival the input budgets count from, which this run's tree was not
traced for. Repair closed it with hold buffers.
