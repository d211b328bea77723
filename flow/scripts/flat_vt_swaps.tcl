# Flat Vt swaps on the routed top, in sta on both levels' netlists and one
# joined SPEF (scripts/flat_vt_eco.py runs it once a mode and corner)
#
# The top's own timing reads each bank by its Liberty view, whose input
# constraints are scalars, written without the sign-off derates and at an
# ideal input slew: the view's setup of 317.7 ps on miss_ready at SS is the
# bank's path into its miss clock gate's enable with neither, and with them
# the bank's own timing gives 359.3 ps. On that path the top's own timing
# read +11.1 ps and the flat design -5.5 ps (run top_eco_03). Only the flat
# design shows such a path, so this step times it.
#
# FLAT_STEP = propose (slow corner): each endpoint under FLAT_SETUP_MARGIN
# gets, one cell at a time, the next faster Vt (RVT to LVT, LVT to SLVT) of a
# top-level, combinational cell on its worst path. A swap is kept when it
# raises that endpoint's slack. The swaps read from FLAT_SWAPS_IN are applied
# first, and all are written to FLAT_SWAPS_OUT.
#
# FLAT_STEP = verify (fast corner): the swaps from FLAT_SWAPS_IN are applied,
# and one whose cell then carries a hold path under FLAT_HOLD_MARGIN, lower
# than before the swaps, is taken back. The rest go to FLAT_SWAPS_OUT.
#
# In the kit's LEF each Vt pair has one footprint, so the routed database
# takes these swaps without a new route (flow/scripts/eco_hold_vt.tcl).
source [file join [file dirname [info script]] .. .. signoff checks session.tcl]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set step $::env(FLAT_STEP)
set dont_use $::env(FLAT_DONT_USE)

proc say {args} { puts "FLATECO [join $args]" }

proc top_level {name} { expr {[string first / $name] < 0} }

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# The next faster Vt of a master, or "" where the kit or the flow has none
proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {![string match *$from $master]} continue
    set name [string range $master 0 end-[string length $from]]$to
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} { return "" }
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
  }
  return ""
}

proc swap {name to} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
}

proc read_swaps {path} {
  set swaps {}
  if {$path eq ""} { return $swaps }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "flat ECO: unread line in $path: $line" }
    lappend swaps $line
  }
  close $handle
  return $swaps
}

proc write_swaps {path swaps} {
  set handle [open $path w]
  foreach swap $swaps { puts $handle $swap }
  close $handle
}

# One path a group comes back, so the worst is their least
proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} { error "flat ECO: no timed path ($side)" }
  set worst 1e30
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return $worst
}

proc apply_swaps {swaps} {
  foreach item $swaps {
    lassign $item name from to
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "flat ECO: no instance $name in the flat design" }
    if {[get_property $cell ref_name] ne $from} {
      error "flat ECO: $name is [get_property $cell ref_name], not $from"
    }
    swap $name $to
  }
}

set swaps [read_swaps $::env(FLAT_SWAPS_IN)]
if {$step eq "propose"} {
  set margin $::env(FLAT_SETUP_MARGIN)
  say start wns [format %.2f [worst max]] swaps [llength $swaps]
  apply_swaps $swaps
  say applied wns [format %.2f [worst max]]
  set tried [dict create]
  foreach item $swaps { dict set tried [lindex $item 0] 1 }

  # The timer's path objects do not outlive a swap, so each round reads its
  # misses again.
  set added 0
  for {set round 1} {$round <= 200} {incr round} {
    set kept 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set before [get_property $path slack]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![top_level $name] || [dict exists $registers $name] || [dict exists $tried $name]} continue
        if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
      }
      foreach name $cells {
        set master [get_property [get_cells $name] ref_name]
        set to [faster $master]
        if {$to eq ""} continue
        dict set tried $name 1
        swap $name $to
        set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
        if {$after > $before} {
          say swap $name $master $to endpoint $endpoint [format %.2f $before] [format %.2f $after]
          lappend swaps [list $name $master $to]
          incr added
          set kept 1
          break
        }
        swap $name $master
      }
      if {$kept} break
    }
    if {!$kept} break
  }
  set under [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]]
  say end wns [format %.2f [worst max]] added $added swaps [llength $swaps] under_margin $under
} elseif {$step eq "verify"} {
  set margin $::env(FLAT_HOLD_MARGIN)
  proc cell_hold {name} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  say start whs [format %.2f [worst min]] swaps [llength $swaps]
  set before [dict create]
  foreach item $swaps { dict set before [lindex $item 0] [cell_hold [lindex $item 0]] }
  apply_swaps $swaps
  say applied whs [format %.2f [worst min]]
  set kept {}
  foreach item $swaps {
    lassign $item name from to
    set after [cell_hold $name]
    set was [dict get $before $name]
    if {$after < $margin && $after < $was} {
      swap $name $from
      say back $name $to $from hold [format %.2f $was] [format %.2f $after]
    } else {
      lappend kept $item
    }
  }
  say end whs [format %.2f [worst min]] kept [llength $kept] of [llength $swaps]
  set swaps $kept
} else {
  error "flat ECO: FLAT_STEP is $step"
}
write_swaps $::env(FLAT_SWAPS_OUT) $swaps
say done
