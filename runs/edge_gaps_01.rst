edge_gaps_01: gaps at short metal edges, and the M1 line-end rule
=================================================================

Sign-off's drc runs the flow's KLayout deck. Its spacing rules for short
edges keep a marker only where it touches no longer edge: on M1 to M3,
S.2 (25 nm from an edge of 36 nm or less to a longer one) drops every
marker that touches an edge over 36 nm, which a tip-to-side gap always
does, and S.3 to S.5 drop markers that touch an edge outside their class;
on M8 and M9, S.2 (43 nm) drops every marker that touches an edge of 80 nm
or more. A new own check, signoff/checks/edge_gaps.py, measures these gaps
as the kit's design rule manual draws them (section 3.12, M1-M3 design
rules; section 3.18, M8-M9 design rules): every pair of facing, parallel
edges (projection metrics) of the merged metal, each edge classed by its
whole length, against the least gap of its pair of classes. The manual's
rules name two polygons; gaps inside one polygon (notches) are counted
apart and not judged. The side-to-side rules (S.1), the corner-to-corner
rule of M1 to M3 (S.6) and the width rules of M8 and M9 (S.4 to S.8) are
not measured. Each gap is put down to the cells whose shapes on that metal
touch it.

Before
------

The bank's final GDS of commit f51bb54 (the build of the session before,
rebuilt from an empty folder), on one core in 66 s::

    M1.S.4 (at least 31 nm), between polygons: 1734 gaps, the closest 19.0 nm, at (56.444, 29.030); (143.665, 56.202); ...
    M1.S.5 (at least 31 nm), between polygons: 20 gaps, the closest 30.0 nm, at (17.201, 46.500); ...
    M1 between polygons, by the shapes that meet there: cell and via 1754
    M1.S.4 (at least 31 nm), notches, not judged: 26 gaps, the closest 25.0 nm, ...
    M1.S.5 (at least 31 nm), notches, not judged: 898 gaps, the closest 20.0 nm, ...
    FAIL  edge_gaps/vce_bank: 1754 gaps at short edges between polygons under the rule manual's spacing on M1, M2, M3; 924 notches inside one polygon under the same values, not judged

M2 and M3 have no such gap, and the bank has no M8 or M9. Every M1 gap
lies between a router's V1 pad (the via cell VIA12, whose M1 is 18 by
22 nm) and a library cell's pin. One read at (143.125, 56.119) in an
SDFHx1: the pad's cut sits 9 nm beside the centre of the pin's 18 nm stem,
so the pad's 22 nm side stands 22 nm from the 18 nm end of the cell's next
pin, where the manual asks 31 nm (S.4); on the stem's centre it would stand
31 nm off. The platform's technology LEF gives M1 a side spacing of 18 nm,
and a line-end keep-out that the router does not hold at pin access.

Fix
---

flow/scripts/m1_line_ends.tcl adds the manual's spacing as an end-of-line
rule of M1 in the database, before pin access (the global route stage's
PRE_GLOBAL_ROUTE_TCL at both levels): an edge shorter than 37 nm keeps
25 nm to any edge in front of it, and 31 nm end to end (the stricter value
of S.3 and S.4/S.5 for every pair of ends). The rule stays in the database,
so the ECO sessions on it hold it too.

A trial on the flow's example design gcd (ORFS's asap7 configuration, one
thread, in a scratch folder), without and with the rule::

    without:  FAIL  edge_gaps: 19 gaps at short edges between polygons ...; 9 notches inside one polygon under the same values, not judged
    with:     PASS  edge_gaps: every gap at a short edge between polygons on M1, M2, M3 meets the rule manual's spacing; 7 notches inside one polygon under the same values, not judged

Both routed to 0 violations (violations after each pass 63 9 8 0 without,
72 12 5 0 with).

The top's grid
--------------

The top's floorplan of main's flow (the DEF of CI's grid step, on the
placed bank's abstract), M8 and M9::

    PASS  edge_gaps/grid: every gap at a short edge between polygons on M8, M9 meets the rule manual's spacing

CI's fifth step now runs the check on the grid's M8 and M9 as well.

The bank, routed with the rule
------------------------------

``make bank-abstract`` (commit b97172d, 8 threads on cores
0 to 7) ran the bank again from its global route: the earlier stages kept
their results by content. The detailed route took 2 h 09 min (7,751 s,
peak 10.9 GB) with ``11776 2381 1921 50 20 4 0`` violations after its
passes (bank_route_04: 11,371 after the first pass). The ECO stage's first
route attempt left one pin without access, and the second routed to 0
violations; the views were written one corner a session as before.

edge_gaps on the bank's global-route-to-GDS result (base/) and on the ECO's
final GDS (eco/), the same figures on both::

    M1.S.4 (at least 31 nm), between polygons: 24 gaps, the closest 29.0 nm, ...
    M1 between polygons, by the shapes that meet there: cell and via 24
    FAIL  edge_gaps/vce_bank: 24 gaps at short edges between polygons under the rule manual's spacing on M1, M2, M3; 289 notches inside one polygon under the same values, not judged

The gaps between polygons fell from 1,754 to 24 and the notches from 924
to 289. The 24 left are all alike: an 11 nm edge against an 18 nm pin end,
29 nm apart. One read at (67.029, 31.189): a V1 pad stands 1 nm inside the
side of a 37 nm wide pin, so the merged pin has a 1 nm step and, below it,
an 11 nm edge that the manual counts as short; the router sees a line end
only between two convex corners, so its rule does not apply there. They
stay as faults of the layout; the check fails on them.

via_enclosure on the ECO's final GDS::

    PASS  via_enclosure/vce_bank: 50468 cuts on V4 to V8, each inside its metals and clear of their line ends by the rule's enclosure

Not done in this run
--------------------

The bank's sign-off on this layout was started on cores 12 to 14 and had
not ended when this record was written; the bank's figures in the README
remain those of clean_03's bank until it has. The top, which needs the
bank's new views, was started again from synthesis (the bank's LEF
changed) and has not reached its route.
