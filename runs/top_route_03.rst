top_route_03: top rebuilt on the bank of the T6 change, with corrected bank views
===============================================================================

The top of the T6 RTL was rebuilt on the bank of run bank_route_04 (after
its ECO), on 8 threads. Synthesis, floorplan and placement are those that
the stage keys of f7a4b4d and later gave; the clock tree, global and
detailed routing were redone after the bank's views were corrected (below).
This record gives the stages up to the routed database; the ECO on it is
run top_eco_02.

Bank views
----------

Flat timing of top_eco_01 missed hold by 12.2 ps at FF where the top's own
sign-off, timing the banks through their views, missed it by 2.8 ps; the
worst flat paths after the input path ran from a bank's ``wb_buffer`` into
the top's writeback stage (-11.2 ps). Reading the bank's fast view against
the timer on the routed bank (FF, constraints' load of 5 fF) showed why:

==================  ================  ================  ==================
Output              fast view, ps     timer latest, ps  timer earliest, ps
==================  ================  ================  ==================
``wb_data[150]``    533 (at 1.44 fF)  566               246
==================  ================  ================  ==================

write_timing_model writes one clock-to-output arc an output, from the
latest path, and the top timed hold on it too, about 300 ps late. The same
reading at SS showed the slow view early for setup, because its tables leave
out the wire between an output's driver and its pin (22 to 27 fF on these
drivers):

==================  ======================  ==============
Output (rise)       slow view at 1.44 fF    timer, 1.44 fF
==================  ======================  ==============
``rpl_ready``       753                     866
``wb_valid``        458                     541
``wb_data[150]``    779                     820
==================  ======================  ==============

The abstract script now moves each output's delay tables so that, at 5 fF,
they give the timer's arrival: the latest in the slow and typical views, the
earliest in the fast view. Its log lines for the bank of bank_route_04::

    Output arcs: 387 outputs moved to the latest path, by up to 101.8 ps (wb_line[11] rise)
    Output arcs: 387 outputs moved to the latest path, by up to 68.9 ps (wb_line[11] rise)
    Output arcs: 387 outputs moved to the earliest path, by up to -333.9 ps (wb_data[250] rise)

(slow, typical and fast). The LEF came out byte for byte as before, so the
top's synthesis, floorplan and placement kept their keys and the top
restarted from its clock tree. The bank's own sign-off does not read these
views; it passed again on this checkout (29 checks).

Global route
------------

The flow's view at global route, after its repairs (two corners loaded):

=====================================  =========  ==========  ========  ==========
Bank views                             Setup, ps  Hold, ps    Overflow  Slew misses
=====================================  =========  ==========  ========  ==========
fast view corrected only               +0.5       -7.5 (1)    0         .
all three views corrected              +1.8       +5.0        0         1 (3.4 ps)
=====================================  =========  ==========  ========  ==========

Hold repair after global route found 1,001 endpoints under its 5 ps margin
with the corrected fast view and 815 with all three views corrected, against
599 in top_route_02 on the bank of bank_route_03 with uncorrected views; the
worst were the PUBs' append registers and
the writeback stages fed from the banks (-47.2 ps at
``u_pub0.append_value[26]``). With all three views corrected the repair met
its margin with 659 buffers. One pin was left over the slew limit at global
route, ``u_scan_retime.scan_out_retimed[13]/SI`` at 323.4 ps against 320.

Detailed routing started from that database.

Detailed route
--------------

Detailed routing on 8 threads took 2 h 10 min (peak 21.4 GB). Violations
after each of its passes::

    24022  5138  4131  268  31  11  0

The routed database then went through the flow's final stage (GDS and
report) unchanged. Read by the ECO's first session on its own extraction,
with both corners loaded::

    worst slack max -69.4
    worst slack min -6.4
    tns max -720.7

Setup is 71 ps worse than at global route. top_route_02 read +0.2 ps at
global route in the same view and -43.6 ps in sign-off once routed, mostly
on wires into the banks, which no repair before the ECO sees (run
top_eco_01). The ECO (run top_eco_02) repairs on extracted wires.
