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

Detailed route and sign-off
---------------------------

Detailed routing took 136 minutes on 8 threads (22,085, 4,493, 3,492, 259,
22, 14, 14 and 0 violations after its passes), 45 minutes longer than in
top_route_01. ``signoff run signoff/vce_top.toml --record -j 10`` (signoff
1.6d) and the shift variant's power and drop:

==========================  ======================  ======================
Figure                      top_route_01            top_route_02
==========================  ======================  ======================
setup, SS, func             -0.9 ps (1)             -43.6 ps (5)
hold, FF, func              -10.5 ps (149)          -16.1 ps (11)
hold, FF, shift             -1.0 ps (2)             -4.0 ps (5)
pins over 320 ps, SS        206                     1 (324 ps)
clock pins over 60 ps, TT   61 (98.8 ps)            5 (69.6 ps)
static drop, func           25.9% / 13.5%           0.87% / 1.10%
static drop, shift          2.63% / 1.26%           0.25% / 0.25%
power, func / shift         291.5 / 23.2 mW         294.0 / 23.9 mW
level check                 fails                   passes
DRC                         passes                  27 markers, M9.W.5
cells (own count)           42,830                  46,561
checks passed               24                      23, ir and levels failing only on stale pending rows
==========================  ======================  ======================

The setup misses run from the miss arbiter's ``last_grant`` into bank 3's
``miss_ready`` pin, and the hold misses at FF from the scan retiming flops
into PUB 3's scan inputs; neither was traced further. The five clock pins
over 60 ps at TT are the shift phase generator's flops, whose clock the
balance leaves as the tree built it. The DRC markers are the new grid's M9
straps, 5.25 um wide where the deck allows 2 um, which the scratch solve
and global routing did not check: each pad needs several narrower straps,
and the top a new run from its floorplan.

The own checks (run_all.py) on this top and the bank of bank_route_03 pass
except flat timing and the flat clock skew. Flat timing reads setup -113.3
ps at SS in func (48 endpoints) from the miss arbiter's ``last_grant``
through ``u_bank3/miss_ready`` into the clock gates of the bank's request
queue entries, where the top's own view reads -43.6 ps at the pin; the rest
lies inside the bank and was not traced. Flat hold is -16.1 ps at FF in
func (152 endpoints) and -4.0 ps in shift. The flat clock skew: clk 123 ps at SS, the top's window having come
out at 49 ps on estimates and the bank alone spreading 70.7 ps once routed.
shift_top fell from 142 to 77 ps now that no delay stands ahead of a
partition clock mux. The chains are 26 of 672 to 688 flops and the shift
simulation passes on the final netlists.

.. image:: ../doc/img/vce_top_drop.png
   :alt: Static drop map of VSS in the top, as make pictures last drew it, from run top_eco_06 (this record's run top_route_02 had its worst points at PUB 0 too): the worst points, red, at PUB 0 in the south-east corner; the banks show as white blocks

Before repair after the tree the lane registers missed hold by up to 130 ps
on the west inputs. In top_route_01 the same inputs' registers sat 88 ps
behind the register whose arrival the input budgets count from, which this
run's tree was not traced for. Repair closed it with hold buffers.
