Dunsmuir-VCE releases
=====================

Release 1.1
-----------

Release 1.1 is the commit of the repository that adds these notes. Its RTL
is that of release 1.0. Its layouts are the final databases of runs
bank_route_04 (the bank after its timing ECO, unchanged since 1.0) and
top_eco_06: the top of run top_route_04, rebuilt from synthesis on the bank
views with derated input constraints and with PUB 3 on the core's north
edge, after its timing ECO (with the shift clock of the cloned partition
clock mux balanced), flat timing, which asked for no Vt swap, and its hold
stage, which found none to make. They are built by the flow of commit
1a81a08; the commits after it change documents, run records and the pending
list.

Status
~~~~~~

**Release 1.1 is not signed off.**

- ``signoff run`` ends in SIGNOFF PASS on the bank (29 checks, release 1.0's
  runs), on the top (29 checks) and on the top's shift variant (29 checks).
  With ``--release`` on the same databases, the top (30 checks) and its
  shift variant (30) end in SIGNOFF PASS, as the bank did in 1.0 (29).
- The bank's shift variant ends in SIGNOFF FAIL under ``--release`` on power
  and ir, as in 1.0: the command compares the top bench's core clock with
  the bank's shift period and does not compute the bank's shift power (a
  'tool:' row in signoff/pending, tried again twice on 2026-12-27). The own
  check shift_power measures it in its stead: 3.65 mW, drop 0.090% on VDD
  and 0.096% on VSS against 0.8%.
- All 19 of the project's own checks pass, clock_skew among them (shift_top
  76.9 ps at SS, 130.3 ps on top_eco_05).
- No ``make signoff`` from a clean checkout was run for this release, for
  the reason given for 1.0 (the top's route and the full route of its ECO
  took 4 h 12 min together here). The figures below come from the build of
  this repository's checkout, whose stage keys were current for 1a81a08
  when the runs were made.
- The hand-off has no LEF or Liberty of the top itself (see Hand-off).

Figures
~~~~~~~

From ``signoff run`` (signoff 1.6d) on the checkout of 1a81a08 for the top
(run top_eco_06), and from release 1.0's runs for the bank. The own checks
come from ``python3 signoff/checks/run_all.py`` on the same databases.

==========================  ========================  ===========================  ==========================
Target                      Required                  Bank (bank_route_04)         Top (top_eco_06)
==========================  ========================  ===========================  ==========================
setup at SS, func           slack at least 0          +22.4 ps                     +8.6 ps
hold at FF, func            slack at least 0          +9.4 ps                      +3.4 ps
hold at FF, shift           slack at least 0          +9.4 ps                      +3.4 ps
slew                        320 ps                    no pin over                  no pin over (282.9 ps)
clock pins at TT            60 ps                     59.7 ps                      46.0 ps
static drop, func           0.8% bank, 1.6% top       0.59% / 0.63% at 65.0 mW     1.06% / 1.34% at 295.1 mW
static drop, shift          0.8% bank, 1.6% top       0.090% / 0.096% at 3.65 mW   0.38% / 0.37% at 24.2 mW
                                                      (own check)
outline                     10,500 / 75,000 um2       10,492 um2                   74,854 um2
DRC and LVS                 pass                      pass                         pass
cells placed                24,000 / 43,000 planned   21,735                       48,083 (135,023 in all)
clock skew (own check)      100 ps                    in the flat figure           clk 89.1 ps, shift_top
                                                                                   76.9 ps at SS
==========================  ========================  ===========================  ==========================

Drops are VDD / VSS at the typical corner, with each bank counted at the
power of its own run in the top's figures. At 1.25 times the power the top's
VSS drop scales to 1.67% and the bank's to 0.78%, 2.45% in all against 3%.

Own checks: flat timing +11.3 ps of setup at SS and +3.4 ps of hold at FF
in func (both met in shift), flat clock skew 89.1 ps for ``clk`` and
76.9 ps for ``shift_top`` at SS (limit 100 ps), the shift phases at least
1,736 ps apart, scan chains of 688 to 702 flops (2.0% apart) with all 26
shifted on the final netlists (18,104 bits), SLVT 8.5%, hold buffers 6.89%
of the cell area, plain channels at most 0.11 um wide, the top's cells
+11.8% against the corrected estimate of 43,000.

Open items
~~~~~~~~~~

vce_bank-shift:power and vce_bank-shift:ir
   As in 1.0, below; the own check shift_power stands in.

The top's own timing views
   ``make top-abstract`` writes them with the bank's writer, whose search of
   each input's worst path re-times that input's fanout; a trial on the top
   of top_eco_04 ran 3 h 30 min on one corner without finishing. The
   hand-off leaves them out, so the chip has no abstract to place and time
   the block as one cell and times it flat. Attempts: the one trial, and a
   variant that read each input's slack from the timer, which failed on the
   bank.

Hand-off
~~~~~~~~

``make handoff`` collected the hand-off under build/handoff/ from the final
databases of runs bank_route_04 and top_eco_06 and the sign-off runs named
above: 52 files, four fewer than 1.0's, since the top's LEF and its three
Liberty views are left out, as its summary says. The summary gives each
level's worst slacks per mode and corner (the top's: setup +8.6 ps at SS,
hold +3.4 ps at FF) and each rail's drop beside its limit, also at 1.25
times the power (the top's VSS 1.67% against 2.0%). Nothing built is
committed. The layout and drop pictures of the top that were committed with
1.1 came from the same databases and runs; the top's pictures in doc/img/
now show the top of the clean-checkout run clean_01, which is not released.

Release 1.0
-----------

Release 1.0 came before 1.1 in these notes, which first gave it in commit
010eed7 and moved it to top_eco_04 later. Its RTL is that of the RTL freeze
with the two changes that the README's section RTL freeze gives (``miss_ready`` from registers, and the B3 victim read of
review row T6). Its layouts are the final databases of runs bank_route_04
(the bank after its timing ECO) and top_eco_04 (the routed top of run
top_eco_03 after its timing ECO, then flat Vt swaps and its hold ECO),
built by the flow of commit 2bd4798; the commits after it change documents,
run records and the pending list.

Status
~~~~~~

**Release 1.0 is not signed off.**

- ``signoff run`` ends in SIGNOFF PASS on the bank (29 checks), on the top
  (29 checks) and on the top's shift variant (29 checks). With
  ``--release``, on the same databases, the bank (29 checks), the top (30)
  and the top's shift variant (30) end in SIGNOFF PASS.
- The bank's shift variant ends in SIGNOFF FAIL under ``--release`` on power
  and ir: the command compares the top bench's core clock with the bank's
  shift period and does not compute the bank's shift power (a 'tool:' row in
  signoff/pending). The project's own check shift_power measures it in its
  stead: 3.65 mW, drop 0.090% on VDD and 0.096% on VSS against 0.8%.
- One of the project's own checks fails (below). Flat timing, open in the
  first notes of 1.0 at -5.5 ps of setup, is met since run top_eco_04.
- No ``make signoff`` from a clean checkout was run for this release. It
  rebuilds both levels from synthesis, and its runs take longer than one
  working session here (the top's route and the full route of its ECO take
  over four hours together). The figures below come from the build of this
  repository's checkout, in which each stage is redone when the content of
  the committed files that it reads changes; the stage keys of the bank and
  of the top were current for 2bd4798 when the runs were made.

Figures
~~~~~~~

From ``signoff run`` (signoff 1.6d): for the top on the checkout of
2bd4798, for the bank the runs that the README's targets table and
runs/release_1_0.rst name. The own checks come from
``python3 signoff/checks/run_all.py`` on the same databases.

==========================  ========================  ===========================  ==========================
Target                      Required                  Bank (bank_route_04)         Top (top_eco_04)
==========================  ========================  ===========================  ==========================
setup at SS, func           slack at least 0          +22.4 ps                     +11.1 ps
hold at FF, func            slack at least 0          +9.4 ps                      +1.8 ps
hold at FF, shift           slack at least 0          +9.4 ps                      +1.8 ps
slew                        320 ps                    no pin over                  no pin over (301.6 ps)
clock pins at TT            60 ps                     59.7 ps                      44.5 ps
static drop, func           0.8% bank, 1.6% top       0.59% / 0.63% at 65.0 mW     1.10% / 1.34% at 295.5 mW
static drop, shift          0.8% bank, 1.6% top       0.090% / 0.096% at 3.65 mW   0.30% / 0.26% at 24.2 mW
                                                      (own check)
outline                     10,500 / 75,000 um2       10,492 um2                   74,854 um2
DRC and LVS                 pass                      pass                         pass
cells placed                24,000 / 43,000 planned   21,735                       48,304 (135,244 in all)
==========================  ========================  ===========================  ==========================

Drops are VDD / VSS at the typical corner, with each bank counted at the
power of its own run in the top's figures. At 1.25 times the power they
scale to 0.79% (bank) and 1.68% (top) on VSS, 2.47% in all against 3%.
Throughput, latency, mutants and coverage are in the README's targets table.

Own checks: flat timing +10.8 ps of setup at SS and +1.0 ps of hold at FF
in func (both met in shift), flat clock skew 85 ps at SS for ``clk`` (limit 100 ps), scan
chains of 688 to 702 flops (2.0% apart) with all 26 shifted on the final
netlists, SLVT 8.6%, hold buffers 6.87% of the cell area, the shift phases
at least 1,773 ps apart.

Open items
~~~~~~~~~~

Each stands in signoff/pending with its figure and cause.

plain_channels
   The strip north of PUB 3's chain SRAM at the top's east edge (8.4 by
   86.4 um) holds no cell, against the project's 12 um limit for a channel
   without cells. It was already empty on the routed top of top_route_03;
   the check passed on top_eco_01. No blockage covers the strip and the
   rows run through it; global placement put 5 logic cells there and
   detailed placement none; the likely reason, not traced in the placer, is
   that nothing draws cells into the 8.4 um
   column of the PUB SRAMs, whose pins face west. Attempts: none, since
   closing it needs a new top placement and a full route.

vce_bank-shift:power and vce_bank-shift:ir
   The command's power check compares the top bench's 1.25 ns core clock
   with the bank's 10 ns shift mode, although the bank's clock pin runs at
   the shift phase in that run, and gives no power or drop. Tried with
   signoff 1.6d on the banks of bank_route_02, bank_route_03 and
   bank_route_04, in the variant's release run and once more on
   2026-12-27: same message. The own check shift_power stands in.

Hand-off
~~~~~~~~

``make handoff`` collects the hand-off under build/handoff/ from the final
databases and the sign-off runs named above; doc/integration.rst lists its
files and what the views model. Made from the runs above, it holds 56
files; its summary gives each level's worst slacks per mode and corner and
each rail's drop beside its limit, also at 1.25 times the power. Nothing
built is committed; the layout and drop pictures committed with 1.0 came
from the same databases and runs.

After 1.0
~~~~~~~~~

The flow after 1.0 builds a different top: PUB 3's SRAM on the
core's north edge, the bank views' input constraints written as tables from
the derated timer, and a select inverter of its own for a partition clock
mux that the tree builder clones (runs top_route_04 and top_eco_05). That
top ends in SIGNOFF PASS (30 checks, commit a087164) and passes the plain
channel check, but its shift_top clock reads 130 ps of skew against 100 ps
in the own check clock_skew, and it had no ``--release`` run. Its ECO then
balanced the shift clock of that cloned mux (run top_eco_06), and that top
is release 1.1, above. Release 1.0's figures are those of commit 2bd4798
and the runs in this section.
