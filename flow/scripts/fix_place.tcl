# Closure ECO, fourth session: slew at SS, the functional setup guard, and
# the legalized and unrouted database for the route
#
# Reads the delay cells of fix_edit.tcl (FIX_DB) in the functional mode at
# SS on the routed top's extraction. repair_design mends the pins over the
# slew limit, which only the slow corner shows. The worst setup slack must
# then stay at or above the lesser of its value before the edits (the first
# line of FIX_SLACKS) and SETUP_SLACK_MARGIN. New and resized cells are
# legalized with every other cell locked, the nets whose pins, cells or
# places changed against the routed database (FIX_SOURCE) lose their wires,
# and the incremental global route gives them guides; fix_route.tcl routes
# them.
source [file join [file dirname [info script]] fix_session.tcl]

# Cells and nets as routed
proc placed_as {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(FIX_SOURCE)/6_final.odb
set routed_block [[$routed_db getChip] getBlock]
foreach inst [$routed_block getInsts] {
  set routed([$inst getName]) [placed_as $inst]
}
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wired([$net getName]) [net_pins $net]
}
odb::dbDatabase_destroy $routed_db

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew
fix_summary before
repair_design -slew_margin $::env(FIX_SLEW_MARGIN) -verbose
fix_summary repaired

# Functional setup guard
set handle [open $::env(FIX_SLACKS)]
set first [gets $handle]
close $handle
if {[lindex $first 0] ne "__worst__" || ![string is double -strict [lindex $first 1]]} {
  error "fix: unread first line in $::env(FIX_SLACKS): $first"
}
set floor [expr {min([lindex $first 1], $::env(SETUP_SLACK_MARGIN))}]
set now [fix_worst max]
if {$now < $floor} {
  error [format "fix guard: worst setup %.2f ps in %s at %s, under %.2f ps" $now $::mode $::corner $floor]
}
puts [format "FIX guard: worst setup %.2f ps in %s at %s, at least %.2f ps" $now $::mode $::corner $floor]

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists routed($name)]} continue
  if {[lindex $routed($name) 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute changed nets: pins changed, or a cell of the net resized or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set stale [expr {![info exists wired($name)] || $wired($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists routed([$inst getName])] || $routed([$inst getName]) ne [placed_as $inst]} {
      set stale 1
    }
  }
  if {$stale} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists routed([$inst getName])]} {
    incr added
  }
}
puts "FIX: $added cells added, $changed routed nets unrouted"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_fix_unrouted.odb
