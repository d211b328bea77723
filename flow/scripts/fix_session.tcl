# Timing session of the closure ECO on a routed top, in one of the sign-off
# modes and one corner: the sign-off constraints of FIX_MODE (func or
# shift), the libraries of FIX_CORNER (slow or fast), the extraction
# FIX_SPEF. Sourced by fix_find.tcl, fix_slack.tcl, fix_edit.tcl and
# fix_place.tcl.
#
# The flow's own sessions read the functional constraints with the scan
# enable left free and the AXI registers on clk (VCE_SCAN_FREE,
# VCE_AXI_ON_CLK); sign-off reads them without either, and reads the shift
# mode's constraints, which no repair of the flow sees. This session reads
# the constraints as sign-off does, with one corner loaded as sign-off has:
# with both loaded, the shift phases (clocks generated on the partition clock
# muxes) mixed the corners' latencies, and hold in shift read -280.9 ps where
# sign-off reads -4.8 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set ::corner $::env(FIX_CORNER)
if {$::corner ni {slow fast}} {
  error "fix: unknown corner $::corner"
}
define_corners $::corner
foreach library $::env([string toupper $::corner]_LIB_FILES) {
  read_liberty -corner $::corner $library
}
read_db $::env(FIX_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::mode $::env(FIX_MODE)
set constraints [file dirname $::env(VCE_SDC)]
switch -- $::mode {
  func { set sdc $constraints/vce_top_func.sdc }
  shift { set sdc $constraints/vce_top_shift.sdc }
  default { error "fix: unknown mode $::mode" }
}
unset -nocomplain ::env(VCE_SCAN_FREE) ::env(VCE_AXI_ON_CLK)

source $::env(LAYER_PARASITICS_FILE)
set spef $::env(FIX_SPEF)
if {![file exists $spef]} {
  error "fix: no extraction $spef"
}
# The port budgets count from the tree's mean arrival, so the SPEF is read
# ahead of the constraints and again after them.
read_spef -corner $::corner $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $::corner $spef

# Hold margin of the closure ECO, ps
set ::hold_margin $::env(FIX_HOLD_MARGIN)

proc fix_worst {min_max} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "fix: no timed path ($min_max)"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Endpoints whose hold slack is under the margin, one path each
proc fix_hold_misses {} {
  find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$::hold_margin - 1e-6}]
}

proc fix_summary {label} {
  set misses [llength [fix_hold_misses]]
  puts [format "FIX %s %s %s: worst setup %.2f ps, worst hold %.2f ps, %d endpoints under the hold margin of %.1f ps" \
    $label $::mode $::corner [fix_worst max] [fix_worst min] $misses $::hold_margin]
  report_check_types -max_slew -max_capacitance -violators
}

# A pin or an input port by its full name
proc fix_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "fix: no pin or port $name"
  }
  return $pin
}

proc fix_is_port {name} {
  expr {[llength [get_ports -quiet $name]] == 1}
}

# Worst setup slack of the paths through a driver pin (from an input port)
proc fix_setup_through {name} {
  set object [fix_object $name]
  if {[fix_is_port $name]} {
    set paths [find_timing_paths -path_delay max -from $object -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -through $object -group_path_count 1]
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc fix_read_misses {} {
  set handle [open $::env(FIX_MISSES)]
  set misses {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 3} {
      error "fix: unread line in $::env(FIX_MISSES): $line"
    }
    lappend misses $line
  }
  close $handle
  return $misses
}
