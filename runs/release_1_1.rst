release_1_1: the release bars on the top of top_eco_06
======================================================

``signoff run --release`` (signoff 1.6d) on the final database of run
top_eco_06, in func and as the shift variant, each with its own ``--out``
and 5 cores, side by side, on the checkout of commit 1a81a08 with the
pending list and sign-off record of commit 732238b, after the record runs of
top_eco_06, with the bank's full run of bank_route_04 and the top's record
runs beside them under build/signoff and no run of the bank's shift variant
there::

    SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vce_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks read ``26 of 26 items passed``, against the rows that
the record runs of top_eco_06 wrote. The figures are those of top_eco_06's
record runs (setup +8.6 ps at SS, hold +3.4 ps at FF, 295.1 mW, VSS drop
1.34%; shift variant 24.2 mW, VDD 0.38%).

The bank was not run again: its database and flow are those of release
1.0, whose release runs (runs/release_1_0.rst) stand: the bank SIGNOFF PASS
(29 checks), and its shift variant SIGNOFF FAIL on power and ir, the
'tool:' row in signoff/pending. That variant's power and drop were tried
again with ``--only power,ir`` in this session (the second try on
2026-12-27): same message.

The hand-off (``make handoff``) was then collected from these databases and
the record runs: 52 files, without the top's own views.
