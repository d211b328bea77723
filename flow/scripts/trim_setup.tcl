# Hold trim on the final top, setup guard at SS in FIX_MODE
#
# Makes the swaps of TRIM_SWAPS_IN (trim_swap.tcl) and reads the worst setup
# slack before and after. While it is under the floor (the setup margin, or
# the slack before the swaps where that was lower already), the swap that
# the worst path owes its loss to is taken back: a slower cell on its data
# path, or a faster buffer or clock gate on its capturing register's clock
# path. The session stops with an error if the worst path owes nothing to a
# swap, since the trim then did not cause the loss. TRIM_SWAPS_OUT receives
# the swaps that are kept.
source [file join [file dirname [info script]] fix_session.tcl]
source [file join [file dirname [info script]] trim_common.tcl]

set start [fix_worst max]
set floor [expr {min($start, $::env(SETUP_SLACK_MARGIN))}]
set swaps [trim_read_swaps $::env(TRIM_SWAPS_IN)]
foreach swap $swaps {
  lassign $swap name from to
  trim_swap_cell $name $to
}
set after [fix_worst max]
puts [format "TRIM setup in %s at %s: worst %.2f ps before the %d swaps, %.2f ps after them, floor %.2f ps" \
  $::mode $::corner $start [llength $swaps] $after $floor]

set taken 0
while {[fix_worst max] < $floor} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set owed {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "" || [get_property $pin is_port]} continue
    lappend owed [get_full_name [get_cells -of_objects $pin]]
  }
  set register [get_cells -of_objects [get_property $path endpoint]]
  foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
    set owed [concat $owed [trim_clock_cells $clock_pin]]
  }
  set culprit -1
  for {set index [expr {[llength $swaps] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $swaps $index 0] in $owed} {
      set culprit $index
      break
    }
  }
  if {$culprit < 0} {
    error [format "trim: worst setup %.2f ps under the floor of %.2f ps owes nothing to a swap (%s)" \
      [fix_worst max] $floor [get_full_name [get_property $path endpoint]]]
  }
  lassign [lindex $swaps $culprit] name from to
  trim_swap_cell $name $from
  puts [format "TRIM %s taken back to %s: worst setup now %.2f ps" $name $from [fix_worst max]]
  set swaps [lreplace $swaps $culprit $culprit]
  incr taken
}
puts [format "TRIM setup guard: %d swaps taken back, %d kept, worst setup %.2f ps" $taken [llength $swaps] [fix_worst max]]
trim_write_swaps $::env(TRIM_SWAPS_OUT) $swaps

# The kept swaps into the routed database, as read from its file
# (TRIM_SOURCE_DB), written to the stage's results as 6_1_fill.odb with its
# constraints, for the flow's final report and GDS
if {[info exists ::env(TRIM_SOURCE_DB)] && $::env(TRIM_SOURCE_DB) ne ""} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(TRIM_SOURCE_DB)
  set routed_block [[$routed_db getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name from to
    set inst [$routed_block findInst [[sta::sta_to_db_inst [get_cells $name]] getName]]
    if {$inst eq "NULL"} {
      error "trim: no instance $name in $::env(TRIM_SOURCE_DB)"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "trim: $name is [[$inst getMaster] getName] in $::env(TRIM_SOURCE_DB), not $from"
    }
    set master [$routed_db findMaster $to]
    if {$master eq "NULL"} {
      error "trim: no master $to"
    }
    $inst swapMaster $master
  }
  odb::write_db $routed_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file rootname $::env(TRIM_SOURCE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "TRIM [llength $swaps] swaps written to $::env(RESULTS_DIR)/6_1_fill.odb"
}
