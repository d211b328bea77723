# Closure ECO, fifth session: route the edited top
#
# If the router stops on a pin without an access point (DRT-1231), the make
# recipe starts a new session from the edited database with that pin's net
# unrouted as well, as in the top's ECO. With FIX_FULL_ROUTE set, every
# signal and clock net loses its wire first and the route is a full route on
# the global route's guides. Where the edits left every net of two or more
# pins with its wire, nothing is routed, and the hold stage's route stands.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_fix_unrouted.odb
set block [ord::get_db_block]

set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
set route_needed [expr {$unwired > 0 || [file exists $::env(RESULTS_DIR)/6_fix_pins.txt]}]
puts "FIX route: $unwired nets of two or more pins without a wire"

if {!$route_needed} {
  puts "FIX route: no net to route, the routed database stands"
} elseif {[info exists ::env(FIX_FULL_ROUTE)] && $::env(FIX_FULL_ROUTE)} {
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "fix route: $unguided nets with two or more pins have no global-route guide"
  }
  puts "FIX route: full route, $unrouted nets unrouted"
}

set pins_file $::env(RESULTS_DIR)/6_fix_pins.txt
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
    error "fix: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "FIX route: [llength $pins] pins without access from earlier attempts, $unrouted more nets unrouted"

if {$route_needed} {
  source $::env(FASTROUTE_TCL)
  # V1 inside the cells' M1 pins, as in the flow's own route (route.mk)
  set via_in_pin {}
  append_env_var via_in_pin VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var via_in_pin VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -droute_end_iter 64 -verbose 1 {*}$via_in_pin} message]} {
    after 2000
    set log [open $route_log]
    set named [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
    close $log
    set file [open $pins_file a]
    foreach {line pin} $named {
      puts $file $pin
    }
    close $file
    error "fix route stopped ([expr {[llength $named] / 2}] pins without access): $message"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FIX_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
