top_views_01: timing views and abstract of the top of top_eco_06
================================================================

``make top-abstract`` on the final database of run top_eco_06 (after its
hold stage), on the checkout of commit c49aceb, pinned to three CPUs
with 12 threads: the three corners one after another, one corner a session,
in 4 min 20 s (wall). The bank's views and the top's database are those of
release 1.1; no stage before it ran again.

Why a writer of its own
-----------------------

The bank's writer (flow/scripts/abstract.tcl) reads each input's worst path
with ``find_timing_paths -from``, which re-times that input's fanout. On the
top of top_eco_04 (628 inputs) it ran 3 h 30 min on the slow corner without
finishing, so the hand-off of release 1.1 had no views of the top.

flow/scripts/top_views.tcl writes Liberty with write_timing_model and the LEF
(slow corner only), and reads from the timer, into a table, what the
corrections need: each output's arrival, and each data input's slack and
arrival with the derates at 5, 20, 50, 100 and 200 ps of input slew and
without them at an ideal slew. It reads them as properties of the port
(``slack_max_rise`` and the like, and ``arrival_max_rise`` on the port's pin)
after ``sta::find_requireds``, since the timer has already timed every path
through the port. scripts/view_tables.py then moves the output arcs and
writes the input constraints as slew tables by the same rules as the bank's
writer (the integration notes, section What the views model and leave out).

Checks on the way
-----------------

- Properties against the path search, on the bank of bank_route_04 (a
  scratch session, slow corner): all 396 inputs, rise and fall, setup and
  hold, at each of the five slews with the derates and at an ideal slew
  without them, 1,584 figures each: none differed by more than 0.0004 ps.
  The property read took 18 ms for all inputs, the searches 38 to 45 s.
- The new writer against the bank's writer, on the same bank, typical and
  fast corners (the slow one was not written, so that the bank's LEF in the
  build stayed untouched): all 3,128 tables of each view agree within
  0.0007 ps with vce_bank_typ.lib and vce_bank_fast.lib.
- On the top, the first trial stopped at its own guard::

      top views: axi_araddr[0] max rise reads slack and arrival -725.1222 725.1222 as properties and none none on its worst path

  An input that drives nothing has no path, but the timer gives its pin a
  slack of minus its arrival; scan_clk, which the constraints hold at 0,
  read a slack of 0 at some slews. The session now gives neither kind any
  figures, and searches them too: 37 inputs drive nothing (AXI address bits
  1:0, write data 31:2, write strobes 3:1, which the register file does not
  read) and one is held (scan_clk).
- Each session compares every output's property arrival with its worst path
  (788 arrivals, rise and fall) and searches every 40th input and every
  input without figures (216 input figures); all agreed.
- view_tables.py was run once on a table where one input's slack was set
  to ``none`` (``fill_data[255] has a setup_rising group but no max path
  (rise)``) and once with a line it cannot read (``line 2765 is not
  understood``): both stopped with exit status 1.

The tool's lines
----------------

Slow corner (SS)::

    Output arcs: 392 outputs moved to the timer's arrival, by up to +120.0 ps (scan_out[25] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: 1154 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +66.0 ps (axi_araddr[2] setup_rising rise); 2304 of their 2308 numbers equal the timer's without derates at the period of clk, 4 do not (written/timer, ps): axi_rst_n setup_rising rise -599.61/39.21 axi_rst_n setup_rising fall -602.65/36.17 rst_n setup_rising rise -429.86/229.99 rst_n setup_rising fall -464.64/195.20

Fast corner (FF)::

    Output arcs: 392 outputs moved to the timer's arrival, by up to -119.5 ps (scan_out[10] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: 1154 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +37.9 ps (axi_araddr[2] setup_rising fall); 2304 of their 2308 numbers equal the timer's without derates at the period of clk, 4 do not (written/timer, ps): axi_rst_n setup_rising rise -378.33/21.83 axi_rst_n setup_rising fall -381.16/18.99 rst_n setup_rising rise -294.41/114.93 rst_n setup_rising fall -300.08/109.26

Typical corner (TT)::

    Output arcs: 392 outputs moved to the timer's arrival, by up to +78.3 ps (scan_out[25] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: 1154 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +47.8 ps (axi_araddr[2] setup_rising fall); 2304 of their 2308 numbers equal the timer's without derates at the period of clk, 4 do not (written/timer, ps): axi_rst_n setup_rising rise -460.92/27.07 axi_rst_n setup_rising fall -464.63/23.36 rst_n setup_rising rise -346.40/155.37 rst_n setup_rising fall -359.10/142.67

The four numbers that do not compare are the two resets' setup, which the
constraints give as a maximum delay of one period from the port that
ignores the clock's latency: write_timing_model's setup holds the latency
(about 600 ps at SS), the timer's slack does not. Their tables are moved by
the same differences as the rest, in which the maximum delay cancels. The
resets have no hold arc (a false path in the constraints).

Result
------

build/vce_top/results/asap7/vce_top/eco_hold: vce_top.lef (223.398 x 335.07
um, 1,013 pins) and vce_top_{slow,typ,fast}.lib, which OpenROAD reads back
(one cell, 1,031 pins counted with the buses). ``make handoff`` now waits
for them and hands them off: 56 files (52 before).

Not done: no timer has timed a netlist that holds the top as one cell from
these views against the detailed top, so the views are checked only against
the timer that wrote them, on the top at the constraints' loads, and the
writer only against the bank's writer on the bank.
