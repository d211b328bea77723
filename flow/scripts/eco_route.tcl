# Route of the timing ECO on the database that eco_timing.tcl left

# The router can stop at a pin that has lost its access point once its
# neighbours moved (DRT-1231), also on a net that the ECO did not touch. A
# failed route leaves its session's database half rerouted (the second
# attempt at the top started from 22,740 violations), so the make recipe
# starts each attempt in a new session from the ECO's database. The nets of
# the pins that earlier attempts named are unrouted first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set pins_file $::env(RESULTS_DIR)/6_eco_pins.txt
set pins {}
if {[file exists $pins_file]} {
  set file [open $pins_file]
  set pins [split [string trim [read $file]] "\n"]
  close $file
}
set unrouted 0
foreach pin [lsort -unique $pins] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: [llength $pins] pins without access from earlier attempts, $unrouted more nets unrouted"

# The repair session left global-route guides in the database for every net,
# the changed ones included, so the router works from those.
source $::env(FASTROUTE_TCL)

# V1 inside the cells' M1 pins, as in the flow's own route (route.mk)
set via_in_pin {}
append_env_var via_in_pin VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var via_in_pin VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$via_in_pin} message]} {
  after 2000
  set log [open $route_log]
  set named [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
  close $log
  set file [open $pins_file a]
  foreach {line pin} $named {
    puts $file $pin
  }
  close $file
  error "detailed route stopped ([expr {[llength $named] / 2}] pins without access): $message"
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
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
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
