release_1_0: the release bars on each level and variant
=======================================================

``signoff run --release`` (signoff 1.6d) on the final databases of runs
bank_route_04 and top_eco_03 (after its hold ECO), each with its own
``--out``: the bank's on checkouts of 5077f32 and ea498d0, the top's on
f68f4ef (with the pending list that f807558 committed) and 967ffd3. The bank's design and flow files are the same in all
of them, and the top's are those of f68f4ef. The verdict lines::

    vce_bank        SIGNOFF PASS vce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vce_bank-shift  SIGNOFF FAIL vce_bank-shift (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    vce_top         SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    vce_top-shift   SIGNOFF PASS vce_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's shift variant fails on the item that signoff/pending lists as a
'tool:' row::

    fail period/clk: the workload test=shift runs clk at 1.25 ns, and the mode shift
    signs it off at 10 ns; pass the bench that period in power.workload

and its ir check has no power to work from. A first release run of that
variant also failed its record check, since runs/signoff.csv had no row for
it; a full run of the variant with ``--record`` wrote one, and the run above
came after it. The top's runs came after the bank's variant runs had been
moved out of build/signoff, since sign-off takes each bank's power for the
top from the bank's latest full run on the same GDS (see run top_eco_03).

Top after run top_eco_04
------------------------

After the flat Vt swaps of run top_eco_04, the top's release runs were made
again on its new final database, on the checkout of 2bd4798 (signoff 1.6d,
``-j 5`` and ``-j 4``, each with its own ``--out``), with only the bank's
full run beside them under build/signoff::

    vce_top         SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    vce_top-shift   SIGNOFF PASS vce_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's runs above stand, since the bank did not change. Its shift
variant was tried once more on 2026-12-27 with ``--only power,ir``: same
message.
