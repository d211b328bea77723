top_views_01: timing views and abstract of the top of top_eco_06
================================================================

The views of the top's final database of run top_eco_06 (after its hold
stage, release 1.1), LEF and Liberty at SS, TT and FF, one corner a
session, pinned to three CPUs with 12 threads: 4 min 20 s (wall) for the
three corners, with the scripts of commit df30a6a (the first views, whose
output arcs the check below rejected, with those of c49aceb). The bank's views and the top's database are those of
release 1.1; no stage before the views ran again.

Why a writer of its own
-----------------------

The bank's writer of release 1.1 read each input's worst path with
``find_timing_paths -from``, which re-times that input's fanout. On the top
of top_eco_04 (628 inputs) it ran 3 h 30 min on the slow corner without
finishing, so the hand-off of release 1.1 had no views of the top.

flow/scripts/views.tcl writes Liberty with write_timing_model and the LEF
(slow corner only), and reads from the timer, into a table, what the
corrections need: each output's arrival, and each data input's slack and
arrival with the derates at 5, 20, 50, 100 and 200 ps of input slew and
without them at an ideal slew. It reads them as properties of the port
(``slack_max_rise`` and the like, and ``arrival_max_rise`` on the port's pin)
after ``sta::find_requireds``, since the timer has already timed every path
through the port. scripts/view_tables.py then moves the output arcs and
writes the input constraints as slew tables (the integration notes, section
What the views model and leave out), and scripts/view_check.py times the
level as one cell of the corrected view and compares (below). The same
three scripts now write the bank's views too (``make bank-abstract``), in
place of the bank's own writer.

Checks on the way
-----------------

- Properties against the path search, on the bank of bank_route_04 (a
  scratch session, slow corner): all 396 inputs, rise and fall, setup and
  hold, at each of the five slews with the derates and at an ideal slew
  without them, 1,584 figures each: none differed by more than 0.0004 ps.
  The property read took 18 ms for all inputs, the searches 38 to 45 s.
- The first version of the new writer against the bank's writer, on a
  scratch copy of the same bank, typical and fast corners: all 3,128
  tables of each view agreed within 0.0007 ps with the bank views of
  release 1.1.
- On the top, the first trial stopped at its own guard::

      top views: axi_araddr[0] max rise reads slack and arrival -725.1222 725.1222 as properties and none none on its worst path

  An input that drives nothing has no path, but the timer gives its pin a
  slack of minus its arrival; scan_clk, which the constraints hold at 0,
  read a slack of 0 at some slews. The session now gives neither kind any
  figures, and searches them too: 37 inputs drive nothing (AXI address bits
  1:0, write data 31:2, write strobes 3:1, which the register file does not
  read) and one is held (scan_clk). On the bank, pend_free[0] and test_mode
  drive nothing.
- Each session compares every output's property arrival with its worst path
  (788 arrivals at the top, 774 at the bank) and searches every 40th input
  and every input without figures (216 input figures at the top, 48 at the
  bank); all agreed.
- view_tables.py was run once on a table where one input's slack was set
  to ``none`` (``fill_data[255] has a setup_rising group but no max path
  (rise)``) and once with a line it cannot read (``line 2765 is not
  understood``): both stopped with exit status 1.

Timed back as one cell
----------------------

scripts/view_check.py builds a wrapper netlist that holds the level as one
cell of its view, times it in OpenSTA with an ideal clock, each input
arriving when the detailed timer had it arrive, 5 ps of input slew and
5 fF on each output, and compares every input's setup and hold slack and
every output's arrival with the detailed timer's, within 0.01 ps.

On the first top views (commit c49aceb) it failed::

    View check vce_top_slow.lib: 3088 figures (578 inputs, 392 outputs), largest difference +9.440 ps (mem_wb_data[53] rise); ...
    784 figures differ by more than 0.01 ps or have a path on one side only:
      output axi_arready rise: view 842.679, detailed 840.897 ps

Every output arrived late: the output arcs had been moved to the timer's
arrival at the constraints' 5 fF, but write_timing_model gives each output
pin its own capacitance (the wire inside the block, 3.6 fF on
``mem_wb_data[53]``), which a timer adds to the load, so the view was read
at 8.6 fF. view_tables.py now moves each table at the 5 fF plus the pin's
capacitance. The inputs agreed within 0.001 ps before and after.

The bank views of release 1.1 (written by the bank's writer, and read by
the top's flow and its sign-off) have the same flaw. The check on them,
against tables written from bank_route_04 in a scratch session::

    View check vce_bank_slow.lib: 2350 figures (394 inputs, 387 outputs), largest difference +88.488 ps (wb_line[11] rise); not judged: none
    View check vce_bank_typ.lib: 2350 figures (394 inputs, 387 outputs), largest difference +57.447 ps (wb_line[11] rise); not judged: none
    View check vce_bank_fast.lib: 2350 figures (394 inputs, 387 outputs), largest difference +40.180 ps (wb_line[11] rise); not judged: none

with all 774 output figures of each view over 0.01 ps (33 outputs over
10 ps at SS, 22 at FF; ``wb_line[11]`` has 34.7 fF of pin capacitance). At
the top, these views are pessimistic for setup and optimistic for hold on
paths from a bank's outputs. The top's flat timing (the own check
flat_timing, both netlists with their extraction) does not read them and
reads hold +3.4 ps at FF on top_eco_06. The same check passes on the views
that the new writer makes of the same bank, in a scratch copy::

    View check vce_bank_slow.lib: 2350 figures (394 inputs, 387 outputs), largest difference -0.001 ps (upd_id[13] max_fall); not judged: none
    View check vce_bank_fast.lib: 2350 figures (394 inputs, 387 outputs), largest difference +0.001 ps (rpl_mshr[0] max_fall); not judged: none
    View check vce_bank_typ.lib: 2350 figures (394 inputs, 387 outputs), largest difference -0.001 ps (upd_id[11] max_rise); not judged: none

Their LEF is byte-identical to release 1.1's, and their tables differ from
release 1.1's in the output arcs only (by up to 88.5 ps).

The bank views in the top, against flat timing
----------------------------------------------

The check above holds each view to the detailed timer at the constraints'
load only. In the top the banks' outputs drive the top's own wires, so the
release 1.1 top (top_eco_06, its netlist and extraction) was also timed in
OpenSTA with the banks as each kind of view and flat (both netlists, the
bank's extraction under each instance), with the functional constraints,
and each of the top's 14,018 register endpoints compared (a scratch probe,
slack on the view minus slack flat):

==========================================  =================================  =================================
Bank views                                  setup at SS                        hold at FF
==========================================  =================================  =================================
release 1.1 (moved at 5 fF)                 -102.4 to +1.2 ps; 1 over +1 ps    -20.8 to +19.3 ps; 4 over +1 ps
main (moved at 5 fF plus the pin's          -48.4 to +20.3 ps; 871 over +1 ps  -45.4 to +0.8 ps; none over +1 ps
capacitance)
trial: tables from the timer at each        -58.5 to +53.7 ps; 994 over +1 ps  -50.4 to +40.6 ps; 15 over +1 ps
table load, lumped
==========================================  =================================  =================================

A positive difference is a view more optimistic than flat timing. The worst
setup and hold of the top are the same in all four sessions (+7.7 ps and
+3.4 ps; flat setup +11.3 ps), since neither path crosses a bank pin. The
views of main are optimistic for setup by up to 20.3 ps (the bank's
``fill_ready`` into ``u_fill_path.write_pointer[0]``: 38 fF of load outside,
where flat timing adds the wire inside the bank in series) and never by more
than 0.8 ps for hold; release 1.1's were optimistic for hold by up to
19.3 ps (``u_pub0.append_word[1]``). The trial wrote each clocked output's
tables from the timer's arrivals and slews at the pin under a lumped load at
each table point; in the top's wires it was further from flat timing on both
sides, and was not kept. A Liberty view cannot hold the wire inside the bank
in series with the top's wires, so across the bank pins the top's flow
relies on flat timing: ``make top-hold`` repairs flat setup paths under
10 ps, and the own check flat_timing judges both levels flat.

The same sessions also show why flat timing reads the top's worst setup
path (``up_data[123]`` into lane 3's ``waits_for[2]``) 3.6 ps better than
the views do: the constraints' at_mean_arrival picks the west inputs'
reference register among the registers that the session sees,
``u_pub0.rpl_value[16]`` (752.5 ps at SS) with the banks as views and
``u_bank1/u_tags.valid[100]`` (748.9 ps) flat.

The tool's lines on the top
---------------------------

Each corner's session, then view_tables.py and view_check.py, for the slow,
fast and typical corners:

The final views were written by the commands of ``make top-abstract`` run
by hand on the build of release 1.1, since make would first write the
bank's views again with the new writer and rebuild the top on them::

    Output arcs: 392 outputs moved to the timer's arrival, by up to +114.9 ps (scan_out[25] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: 1154 groups written from the derated timer at 5/20/50/100/200 ps of slew; at 5 ps moved by up to +66.0 ps (axi_araddr[2] setup_rising rise); 2304 of their 2308 numbers equal the timer's without derates at the period of clk; exempt and differing (written/timer, ps): axi_rst_n setup_rising rise -599.61/39.21 axi_rst_n setup_rising fall -602.65/36.17 rst_n setup_rising rise -429.86/229.99 rst_n setup_rising fall -464.64/195.20
    View check vce_top_slow.lib: 3088 figures (578 inputs, 392 outputs), largest difference -0.001 ps (up_data[72] max_rise); not judged: axi_rst_n max_rise +638.8 axi_rst_n max_fall +638.8 rst_n max_rise +659.8 rst_n max_fall +659.8

    Output arcs: 392 outputs moved to the timer's arrival, by up to -119.8 ps (scan_out[10] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: ... exempt and differing (written/timer, ps): axi_rst_n setup_rising rise -378.33/21.83 axi_rst_n setup_rising fall -381.16/18.99 rst_n setup_rising rise -294.41/114.93 rst_n setup_rising fall -300.08/109.26
    View check vce_top_fast.lib: 3088 figures (578 inputs, 392 outputs), largest difference -0.001 ps (axi_awaddr[3] max_fall); not judged: axi_rst_n max_rise +400.2 axi_rst_n max_fall +400.2 rst_n max_rise +409.3 rst_n max_fall +409.3

    Output arcs: 392 outputs moved to the timer's arrival, by up to +74.7 ps (scan_out[25] fall); 2 without a clocked path left as written: axi_bresp[0] axi_rresp[0]
    Input constraints: ... exempt and differing (written/timer, ps): axi_rst_n setup_rising rise -460.92/27.07 axi_rst_n setup_rising fall -464.63/23.36 rst_n setup_rising rise -346.40/155.37 rst_n setup_rising fall -359.10/142.67
    View check vce_top_typ.lib: 3088 figures (578 inputs, 392 outputs), largest difference +0.000 ps (up_data[43] max_fall); not judged: axi_rst_n max_rise +488.0 axi_rst_n max_fall +488.0 rst_n max_rise +501.8 rst_n max_fall +501.8

The resets' numbers are exempt (``--exempt rst_n --exempt axi_rst_n``): the
constraints give each reset a maximum delay of one period from its port
that ignores the clock's latency, while write_timing_model's setup holds
the latency (about 600 ps at SS), so the view's reset slack is 400 to
660 ps larger than the block's own. The resets have no hold arc (a false
path in the constraints).

Result
------

build/vce_top/results/asap7/vce_top/eco_hold: vce_top.lef (223.398 x 335.07
um, 1,013 pins) and vce_top_{slow,typ,fast}.lib, which OpenROAD reads back
(one cell, 1,031 pins counted with the buses). The hand-off was collected
again with them (scripts/handoff.py with --top-views, as ``make handoff``
calls it): 56 files, where release 1.1's had 52.

Not done: the views are checked against the timer that wrote them, at the
constraints' input slew of 5 ps and load of 5 fF; at other slews and loads
they follow write_timing_model's slopes, which the check does not read.
