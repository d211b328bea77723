# Hold trim on the final top: Vt swaps only, so that no wire changes
#
# The closure ECO routes the whole top again, and that route alone moves
# hold at FF by several ps on short paths from a bank's outputs into the
# top's registers. This session mends what is left under the hold margin in
# FIX_MODE at FIX_CORNER (fast) by swapping cells between Vts of the same
# footprint, which in the kit's LEF differ only in their Vt layer: every pin
# shape stays, and the routed database stays routed.
#
# For each endpoint under the margin, or under the goal that a flat target
# sets it (TRIM_TARGETS, below), worst first, two kinds of swap are tried,
# one at a time:
#  - a cell of the data path (not a register, not a bank) to its next slower
#    Vt, which delays the data;
#  - a buffer or clock gate on the capturing register's clock path, from the
#    register up to the first cell that is neither (the partition clock mux),
#    to its next faster Vt, which brings the capture edge forward.
# A swap is kept only if it raises that endpoint's hold slack, adds no
# endpoint under its goal, and lowers the sum of the shortfalls under the
# goals over all endpoints; otherwise it is taken back. An earlier capture
# edge takes setup time from the paths into the registers behind the swapped
# cell and hold time from the paths out of them: the first are read at SS
# and the second in the other mode by the stage's later sessions.
#
# TRIM_SWAPS_IN, where set, lists swaps of earlier sessions ("instance from
# to" a line), which are made first; TRIM_SWAPS_OUT receives them and this
# session's own.
source [file join [file dirname [info script]] fix_session.tcl]

source [file join [file dirname [info script]] trim_common.tcl]

set swaps {}
if {[info exists ::env(TRIM_SWAPS_IN)] && $::env(TRIM_SWAPS_IN) ne ""} {
  set swaps [trim_read_swaps $::env(TRIM_SWAPS_IN)]
  foreach swap $swaps {
    lassign $swap name from to
    if {[get_property [get_cells $name] ref_name] ne $from} {
      error "trim: $name is [get_property [get_cells $name] ref_name], not $from"
    }
    trim_swap_cell $name $to
  }
  puts "TRIM [llength $swaps] swaps of earlier sessions made"
}

fix_summary before

proc trim_endpoint_hold {name} {
  set paths [find_timing_paths -path_delay min -to [fix_object $name]]
  if {[llength $paths] == 0} {
    error "trim: no hold path to $name"
  }
  get_property [lindex $paths 0] slack
}

# Flat targets: the hold slack that the top's own timing must reach at an
# endpoint that the flat timing of both levels reads under the margin, its
# own slack now plus the flat shortfall (TRIM_TARGETS, "mode endpoint
# shortfall" a line, from scripts/flat_hold_targets.py)
set ::goals [dict create]
if {[info exists ::env(TRIM_TARGETS)] && $::env(TRIM_TARGETS) ne ""} {
  set handle [open $::env(TRIM_TARGETS)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "trim: unread line in $::env(TRIM_TARGETS): $line"
    }
    # The session runs at global scope, where ::mode is the session's mode
    lassign $line target_mode endpoint shortfall
    if {$target_mode ne $::mode} continue
    set now [trim_endpoint_hold $endpoint]
    set goal [expr {max($::hold_margin, $now + $shortfall)}]
    if {[dict exists $::goals $endpoint]} {
      set goal [expr {max($goal, [dict get $::goals $endpoint])}]
    }
    dict set ::goals $endpoint $goal
    puts [format "TRIM target %s: own hold %.2f ps, flat shortfall %.2f ps, goal %.2f ps" $endpoint $now $shortfall $goal]
  }
  close $handle
}

proc trim_goal {endpoint} {
  if {[dict exists $::goals $endpoint]} {
    return [dict get $::goals $endpoint]
  }
  return $::hold_margin
}

# A record of a hold path: endpoint, slack, the cells of its data path and
# of its capturing register's clock path. The timer's path objects do not
# outlive its next search, so each is read as soon as it is found.
proc trim_record {path cells} {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  set slack [get_property $path slack]
  if {!$cells} {
    return [list $name $slack {} {}]
  }
  set data {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "" || [get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    # Registers and the banks have a clock pin; they are not swapped.
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0} continue
    lappend data [get_full_name $cell]
  }
  set clock {}
  if {![get_property $endpoint is_port]} {
    set register [get_cells -of_objects $endpoint]
    foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
      set clock [trim_clock_cells $clock_pin]
    }
  }
  list $name $slack $data $clock
}

# Endpoints under their goal (the margin, or a flat target's), worst first
proc trim_records {{cells 1}} {
  set records {}
  set seen [dict create]
  foreach path [fix_hold_misses] {
    set record [trim_record $path $cells]
    dict set seen [lindex $record 0] 1
    if {[lindex $record 1] < [trim_goal [lindex $record 0]]} {
      lappend records $record
    }
  }
  dict for {endpoint goal} $::goals {
    if {[dict exists $seen $endpoint]} continue
    set record [trim_record [lindex [find_timing_paths -path_delay min -to [fix_object $endpoint]] 0] $cells]
    if {[lindex $record 1] < $goal} {
      lappend records $record
    }
  }
  lsort -real -index 1 $records
}

# Endpoints under their goal and the sum of their shortfalls
proc trim_shortfall {} {
  set sum 0.0
  set records [trim_records 0]
  foreach record $records {
    lassign $record endpoint slack
    set sum [expr {$sum + [trim_goal $endpoint] - $slack}]
  }
  list [llength $records] $sum
}

set new 0
set rejected [dict create]
lassign [trim_shortfall] count shortfall
for {set round 1} {$round <= 400 && $count > 0} {incr round} {
  set kept 0
  foreach record [trim_records] {
    lassign $record endpoint before data clock
    set tries {}
    foreach name $data {
      lappend tries $name slower
    }
    foreach name $clock {
      lappend tries $name faster
    }
    foreach {name step} $tries {
      set master [get_property [get_cells $name] ref_name]
      set to [trim_vt $master $step]
      if {$to eq "" || [dict exists $rejected "$name $to"]} continue
      if {[catch {trim_swap_cell $name $to} message]} {
        puts "TRIM $name $master -> $to refused: $message"
        dict set rejected "$name $to" 1
        continue
      }
      set after [trim_endpoint_hold $endpoint]
      lassign [trim_shortfall] count_after shortfall_after
      if {$after > $before && $count_after <= $count && $shortfall_after < $shortfall - 1e-3} {
        puts [format "TRIM %s %s -> %s: %s hold %.2f -> %.2f ps; %d endpoints under the margin, %.2f ps short in all" \
          $name $master $to $endpoint $before $after $count_after $shortfall_after]
        lappend swaps [list $name $master $to]
        incr new
        set count $count_after
        set shortfall $shortfall_after
        set kept 1
        break
      }
      trim_swap_cell $name $master
      dict set rejected "$name $to" 1
    }
    if {$kept} break
  }
  if {!$kept} break
}

lassign [trim_shortfall] count shortfall
puts [format "TRIM %d swaps in %s at %s, %d in all; %d endpoints under their goal, %.2f ps short in all" \
  $new $::mode $::corner [llength $swaps] $count $shortfall]
fix_summary trimmed
trim_write_swaps $::env(TRIM_SWAPS_OUT) $swaps
