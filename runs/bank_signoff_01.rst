bank_signoff_01: first full sign-off of the bank
================================================

``signoff run signoff/vce_bank.toml --record`` (signoff 1.6d, 4 jobs) on the
routed bank of run bank_route_02, configuration of bf080ff, functional power.
It took 25 minutes. The first run, before the bank's unread inputs were
listed, also failed structure.

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
slack          FAIL    setup -11.5 ps at SS (17 of 6,821 endpoints), hold
                       -2.9 ps at FF (5 endpoints), in func and shift
electrical     FAIL    33 pins over the 320 ps slew limit at SS, 37 at FF
ir             FAIL    1.95% on VDD, 1.66% on VSS, against 0.4%
power          PASS    64.7 mW on the all-hit workload (macros at 1.5 and
                       0.6 mW each)
drc            PASS    36 of 112 windows; 12,606 markers in 14 rules that
                       stock blocks break too, not judged
lvs            PASS    metal and vias traced to the pins (the kit has no
                       LVS deck)
routing        PASS    0 router violations, no opens or shorts
gatesim        PASS    24 runs on the synthesized and final netlists
equiv, rtl     PASS    final netlist equal to the synthesized one (scan
                       enable at 0)
clocks         PASS    skew 47.4 ps
bench,         PASS    12 runs, 100% coverage, mutants at both bars
coverage,
mutants
=============  ======  ==================================================

The other checks (lock, design, size, structure, crossings, placement,
macros, grid, parasitics, corners, sdc, constrained, exceptions) pass, and
frozen, antenna, rebuilt, levels, goals and faults have nothing to judge.
The figures are in runs/signoff.csv.

What failed
-----------

The setup misses all start at the fill_mshr port, which the top drives 500 ps
after the clock, and run through its 24-way MSHR select into the tag-line
registers. The slew misses are on the same select's buffer tree, which the
flow built to the limit without a margin. Both want an ECO on the routed
bank (repair_design and repair_timing on extracted parasitics) or a slew
margin in the bank's flow.

The static drop peaks at the tag SRAM u_tags.g_macro[1] (22.2, 57.4 um). The
SRAMs' supply pins are M4 bars, and only the core grid's M5 straps at a 5.4 um
pitch cross them, so a macro grid with denser M5 straps over the SRAMs is the
next change. The shift mode's power and drop (the variant with -D
power=shift) was not run on this bank.
