# Closure ECO, fourth session: route the nets that fix_edit.tcl changed
#
# The router keeps every other wire. If it stops on a pin without an access
# point (DRT-1231), the make recipe starts a new session from the edited
# database with that pin's net unrouted as well, as in the top's ECO.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_fix_unrouted.odb
set block [ord::get_db_block]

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

source $::env(FASTROUTE_TCL)
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FIX_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
