# M1 line ends for the router, before pin access (PRE_GLOBAL_ROUTE_TCL)
#
# The kit's design rule manual (section 3.12, M1-M3 design rules) spaces two
# M1 edges by their lengths: 25 nm from an edge of 36 nm or less to a longer
# one (S.2), 27 nm between two edges of 24 to 36 nm (S.3) and 31 nm where
# one of them is shorter (S.4, S.5). The platform's technology LEF gives M1
# only a side spacing of 18 nm and a line-end keep-out that the router does
# not hold at pin access, so it puts V1 pads beside a cell's pins that stand
# 19 to 22 nm from another pin's end (1,754 such gaps in the bank of
# commit f51bb54, signoff/checks/edge_gaps.py). This adds the manual's
# spacing as an end-of-line rule of the database's M1: an edge shorter than
# 37 nm keeps 25 nm to any edge in front of it, and 31 nm to another such
# edge (the stricter of S.3 and S.4/S.5 for every pair of ends). The rule
# stays in the database, so later sessions on it (the ECO's route) hold it
# too. On M2 and M3 the platform's own end-of-line rules already hold these
# gaps.
set tech [ord::get_db_tech]
set per_um [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M1]
set space [expr {round(0.025 * $per_um)}]
set width [expr {round(0.037 * $per_um)}]
set ends [expr {round(0.031 * $per_um)}]
set present 0
foreach rule [$layer getTechLayerSpacingEolRules] {
  if {[$rule getEolSpace] == $space && [$rule getEolWidth] == $width && [$rule getEndToEndSpace] == $ends} {
    set present 1
  }
}
if {!$present} {
  set rule [odb::dbTechLayerSpacingEolRule_create $layer]
  $rule setEolSpace $space
  $rule setEolWidth $width
  $rule setEolWithin 0
  $rule setEndToEndValid 1
  $rule setEndToEndSpace $ends
}
puts "M1 line ends: [expr {$space * 1000 / $per_um}] nm in front of an edge under [expr {$width * 1000 / $per_um}] nm, [expr {$ends * 1000 / $per_um}] nm end to end[expr {$present ? ", already in the database" : ""}]"
