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

# Route
# The router can stop at a pin that has lost its access point once its
# neighbours moved (DRT-1231), also on a net that was not touched. The nets
# of the pins that the log names are unrouted as well and the route repeats.
global_route -end_incremental
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  after 2000
  set log [open $route_log]
  set pins {}
  foreach {line pin} [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]] {
    lappend pins $pin
  }
  close $log
  set unrouted 0
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  if {$unrouted == 0 || $attempt == 4} {
    error "detailed route failed: $message"
  }
  puts "ECO: route attempt $attempt stopped at a pin without access, $unrouted more nets unrouted"
  global_route -start_incremental
  global_route -end_incremental
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Vt swaps on extracted wires
# The cells that the repairs added were timed without wires, and a clone far
# from its driver missed setup by 40 ps once routed. The routed bank is
# therefore extracted, and what still misses is mended by Vt swaps alone,
# which keep each cell's footprint and so its routing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/6_eco.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  set extracted([$inst getName]) [[$inst getMaster] getName]
}

# Each swap reaches the global router, which crashes unless it is in
# incremental mode. Its routes are not used again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Swaps into the routed database
# Extraction drops the router's patches from the wires in this session, so
# the swaps are made in a copy of the database read back from the file.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
set routed_block [[$routed_db getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$extracted([$inst getName]) eq $master} continue
  [$routed_block findInst [$inst getName]] swapMaster [$routed_db findMaster $master]
  incr swaps
}
puts "ECO: $swaps cells swapped to a faster Vt"

odb::write_db $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
