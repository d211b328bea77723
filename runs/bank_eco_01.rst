bank_eco_01: timing ECO on the routed bank, and its sign-off
============================================================

The bank of run bank_route_02 missed setup by 11.5 ps and hold by 2.9 ps and
had 33 pins over the slew limit, all around the fill_mshr select (run
bank_signoff_01). ``make bank-eco`` (flow of a372248, 8 threads) now runs
flow/scripts/eco_timing.tcl on the routed database as a flow variant of its
own, whose results sit in ``eco/`` beside the bank's ``base/`` results.

The script reads the routed bank's extracted wires for both corners, then
repairs slew (20% margin), setup (20 ps margin) and hold (10 ps margin),
legalizes only the new and resized cells, unroutes the nets whose pins or
cells changed and routes them again. The repaired cells on changed nets are
timed without wires, and in a first trial a cloned buffer far from its
driver missed setup by 40 ps once routed. The script therefore extracts the
routed result, mends what still misses with Vt swaps only, which keep every
footprint and so the routing, and copies those swaps into the routed
database::

    [INFO RSZ-0038] Inserted 29 buffers in 27 nets.
    [INFO RSZ-0032] Inserted 199 hold buffers.
    ECO: 409 routed nets unrouted
    [INFO DRT-0199]   Number of violations = 2728.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (seventh pass)
    ECO: 17 cells swapped to a faster Vt

Sign-off of the result
----------------------

``signoff run signoff/vce_bank.toml --record`` (signoff 1.6d, 4 jobs) on the
ECO's database, configuration of a later commit than a372248, functional
power:

==========================  ===================  ===================
Figure                      bank_signoff_01      bank_eco_01
==========================  ===================  ===================
setup, SS                   -11.5 ps (17)        +2.9 ps
hold, FF, func and shift    -2.9 ps (5)          +6.1 ps
pins over 320 ps slew, SS   33                   0
router violations           0                    0
cells (own count)           20,806               21,037
utilization (own check)     55.5%                55.7%
power, all-hit workload     64.7 mW              64.7 mW
static drop VDD / VSS       1.95% / 1.66%        1.95% / 1.66%
checks passed               24                   26 and ir open
==========================  ===================  ===================

slack and electrical now pass. Only their pending rows were left, which
sign-off itself reports as a failure ("nothing fails under the pending row"),
and the rows are removed. The static drop is unchanged and stays open in
signoff/pending. DRC passes with the same rules unjudged as on a stock
block.

The top's views of the bank (LEF and Liberty) still come from the bank
before the ECO (``base/``), so the top of run top_route_01 was built and
signed off against those. Its ports and abstract are unchanged by the ECO,
while its port timing moved by a few picoseconds. Moving the top onto the
ECO's views is the next step.

.. image:: ../doc/img/vce_bank.png
   :alt: The bank after its ECO, as make pictures last drew it, from run bank_route_04: the macro row along the north edge with its pin channels, and the cells below; filler cells are not drawn
