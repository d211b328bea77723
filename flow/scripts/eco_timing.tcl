# Timing ECO on the routed bank

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics and constraints
# The port budgets count from the tree's mean arrival, so the SPEF is read
# ahead of the constraints, and again after them because the timer keeps the
# reference arrivals from then on. Nets that the repairs change lose their
# parasitics and are timed without wires (EST-0027), hence the margins.
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Cells and nets as routed
remove_fillers

proc placed_as {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}

foreach inst [$block getInsts] {
  set routed([$inst getName]) [placed_as $inst]
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wired([$net getName]) [net_pins $net]
}

# Edits of a level's own, ahead of the repairs
if {[info exists ::env(ECO_EDIT_TCL)]} {
  foreach script $::env(ECO_EDIT_TCL) {
    source $script
  }
}

# Repair
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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

# Unroute changed nets
# A net is rerouted when its pins changed, or when one of its cells was
# resized or moved, since the old wire then misses the new pin shapes.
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
puts "ECO: $changed routed nets unrouted"

# The route runs in a session of its own (eco_route.tcl), so that a route
# that stops can start again from this database.
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb

