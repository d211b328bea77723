edge_gaps_02: V1 pads inside the cells' M1 pins, and notches judged
===================================================================

The bank routed with the M1 line-end rule (edge_gaps_01) kept 24 M1 gaps
of 29 nm against 31 nm between polygons and 289 gaps inside one polygon
(notches) under the rule manual's values, which edge_gaps counted but did
not judge. Both came from V1 pads that stand out of a cell's M1 pin: the
merged shape then has a short edge between a concave and a convex corner,
which the router's line-end rule does not take for a line end.

Changes (commit 24a8256)
------------------------

- edge_gaps judges notches as it judges gaps between polygons. The rule
  manual (section 3.12, M1-M3 design rules) words S.1 to S.5 as the spacing
  "between two M1 layer polygons' edges", and the kit's deck measures them
  with KLayout's space, which takes notches too.
- Both levels' route.mk set ``VIA_IN_PIN_MIN_LAYER`` and
  ``VIA_IN_PIN_MAX_LAYER`` to M1, so that the router puts a V1 pad only
  where its M1 lies inside a cell's pin. The flow's own global and detailed
  route read them (ORFS's pin_access and detailed_route), and the ECO and
  closure routes pass them to detailed_route (flow/scripts/eco_route.tcl,
  flow/scripts/fix_route.tcl).

Trial on ORFS's gcd
-------------------

ORFS's asap7 gcd, one thread, in a scratch folder, with the M1 line-end
rule (flow/scripts/m1_line_ends.tcl) in PRE_GLOBAL_ROUTE_TCL.

Without the via-in-pin setting, edge_gaps now fails on the notches::

    M1.S.5 (at least 31 nm), notches: 7 gaps, the closest 20.0 nm, at (4.343, 7.086); (6.503, 4.386); ...
    FAIL  edge_gaps/gcd: 0 gaps between polygons and 7 notches inside one polygon at short edges under the rule manual's spacing on M1, M2, M3

Each is a V1 pad (M1 18 by 22 nm) whose cut stands on the right side of
the 18 nm stem of an AND3x1 or OR3x1 input pin, so that 9 nm of the pad's
top edge faces the 27 nm lower edge of the same pin's jog 20 nm above
(S.5, a short edge against a middle one, 31 nm).

With it, from the same clock tree: detailed route 0 violations (``76 18
14 0`` after its passes, against ``72 12 5 0`` without), and::

    PASS  edge_gaps/gcd_vip: every gap at a short edge on M1, M2, M3, between polygons and inside one, meets the rule manual's spacing
    PASS  v: 167 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

The bank
--------

The build folder was empty (a new machine). ``make bank-cts`` and then
``make top-trim`` ran in the checkout of commit 24a8256 with 8 threads on
cores 0 to 11; synthesis to the clock tree took 12 minutes.

Global route: pin access with ``-via_in_pin_bottom_layer M1
-via_in_pin_top_layer M1`` on 5,057 pins, no overflow on M2 to M6 (at
most 41.05% used, M4), 257,242 um of wire, worst setup slack -0.35 ps in
the flow's view after repair.

Detailed route: 0 violations in 2 h 27 min (8,821 s, peak 11.1 GB), with
``11403 2403 1808 47 6 6 0`` after its passes (edge_gaps_01: ``11776 2381
1921 50 20 4 0`` in 2 h 09 min). The final report of base/ read setup
-19.87 ps, which the ECO repairs.

edge_gaps and via_enclosure on base/6_final.gds, on one core, about one
minute each::

    M1: 0 facing pairs with a short edge closer than 31 nm, between polygons
    M1: 0 facing pairs with a short edge closer than 31 nm, notches
    PASS  edge_gaps/vce_bank_base: every gap at a short edge on M1, M2, M3, between polygons and inside one, meets the rule manual's spacing
    PASS  via_enclosure/vce_bank_base: 49821 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

The same GDS holds 354,855 M1 shapes (184,724 merged), with 298,588
facing pairs closer than 31 nm, all between two long edges (S.1, 18 nm,
which the check leaves to the deck).

ECO: the repair session (8 cells to a faster Vt, 27 hold buffers at 26
endpoints) ended at 09:21. The route stopped on a scan enable pin without
access twice (DRT-1231, ``u_mshr.g_entry[12].entry_line[12]$_DFF_P_/SE``
after 9 minutes, then ``u_seq.wb_buffer[60]$_DFF_P_/SE`` after 15; pin
access had given every pin an access point both times), and the third
attempt, with those two nets unrouted as well, routed to 0 violations in
76 minutes (``2374 623 583 11 0``). The final report of eco/ read setup
+20.15 ps and hold +7.15 ps in the flow's view, no setup or hold
violation. The views were written one corner a session (3 minutes).

The own checks on eco/6_final.gds, the bank's final GDS::

    PASS  edge_gaps/vce_bank: every gap at a short edge on M1, M2, M3, between polygons and inside one, meets the rule manual's spacing
    PASS  via_enclosure/vce_bank: 50114 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

Sign-off of the bank
--------------------

``signoff run signoff/vce_bank.toml -j 5`` (1.6d, cores 10 to 14, 28
minutes beside the top's synthesis and placement)::

    SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record's 25 figures are within their bounds (record check passed),
so runs/signoff.csv was not written again. Figures from its report:

- setup +24.2 ps at SS (``fill_mshr[1]`` into
  ``u_data.g_macro[2].u_ram.u_macro/waddr_in[5]``), hold +10.0 ps at FF
  (``u_mshr.g_entry[4].entry_line[19]`` into entry 3's scan input), both
  modes;
- no pin over its slew (worst 256.4 ps at SS) or capacitance; clock pins
  at most 35.7 ps at TT; port skew at most 21.9 ps at SS;
- 65.06 mW on the workload at TT; static drop 0.588% VDD and 0.627% VSS
  against 0.8%;
- drc (258 rules) and lvs (22,677 nets, no open or short) passed.

The own checks on the final database: utilization 55.3% of the
10,020 um2 core (target 54 +/- 3), widest channel without cells 0.02 um,
21,846 cells (-9.0% against 24,000).

The shift variant's power and drop, the 'tool:' row tried again
(``-D power=shift -D variant=-shift --only power,ir``, its own folder)::

    fail period/clk: the workload test=shift runs clk at 1.25 ns, and the mode shift signs it off at 10 ns; pass the bench that period in power.workload
    SIGNOFF PARTIAL vce_bank-shift (not signed off): 0 passed; open: power, ir; ...

The same message as before; the row stays.

The top
-------

The top's build on the bank's new views started from synthesis at 11:07
(``make top-trim``, 12 threads on cores 0 to 11) and had passed its
placement when this record was written; it is not laid out. Its
floorplan, written as DEF by flow/scripts/grid_def.tcl as in CI's grid
step but on the final bank's abstract::

    PASS  via_enclosure/vce_top_floorplan: 2899825 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure
    PASS  edge_gaps/vce_top_grid: every gap at a short edge on M8, M9, between polygons and inside one, meets the rule manual's spacing

Not done in this run
--------------------

The top's route, ECOs and final GDS, its sign-off and the own checks on
it (edge_gaps and via_enclosure on the top's final GDS among them), and
the own check shift_power, which simulates the bank inside the top.
