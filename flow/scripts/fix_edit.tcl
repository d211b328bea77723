# Closure ECO, third session: delay cells on the hold misses of FIX_MODE on
# the routed top
#
# For each endpoint of FIX_MISSES (fix_find.tcl), worst first, a delay cell
# (FIX_DELAY_CELL) goes on the net of the path's most upstream driver whose
# functional setup slack (FIX_SLACKS, fix_slack.tcl) leaves room for it, and
# again on its output while the endpoint's hold slack is under the margin
# (three at most a driver). The session loads the fast corner only (see
# fix_session.tcl), so the delay that a cell adds is read at FF from the
# setup slack through the driver before and after, and taken FIX_SS_FACTOR
# times for SS; the cells on one path may use no more than that driver's
# functional slack at SS less SETUP_SLACK_MARGIN. A cell that does not raise
# the endpoint's hold slack, or that would use more, is taken out again.
# fix_place.tcl then mends slew at SS, checks functional setup and legalizes.
source [file join [file dirname [info script]] fix_session.tcl]

fix_summary before
set floor $::env(SETUP_SLACK_MARGIN)
set cell $::env(FIX_DELAY_CELL)

set handle [open $::env(FIX_SLACKS)]
set other [dict create]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "fix: unread line in $::env(FIX_SLACKS): $line"
  }
  if {[lindex $line 0] eq "__worst__"} continue
  dict set other {*}$line
}
close $handle

proc endpoint_hold {name} {
  set paths [find_timing_paths -path_delay min -to [fix_object $name]]
  if {[llength $paths] == 0} {
    error "fix: no hold path to $name"
  }
  get_property [lindex $paths 0] slack
}

# The net that a driver pin or an input port drives
proc driven_net {name} {
  set block [ord::get_db_block]
  if {[fix_is_port $name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "fix: no net on port $name"
    }
    return [[$bterm getNet] getName]
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "fix: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: no net on pin $name"
  }
  return [[$iterm getNet] getName]
}

set inserted 0
set chain [dict create]
set misses [lsort -real -index 1 [fix_read_misses]]
foreach miss $misses {
  lassign $miss endpoint found
  set drivers [lrange $miss 2 end]
  set now [endpoint_hold $endpoint]
  set start $now
  # Delay that earlier cells added on this path's drivers, at SS
  set used 0.0
  foreach name $drivers {
    if {[dict exists $chain $name used]} {
      set used [expr {$used + [dict get $chain $name used]}]
    }
  }
  foreach name $drivers {
    if {$now >= $::hold_margin} break
    if {![dict exists $other $name]} {
      error "fix: no functional slack for $name"
    }
    set tries 0
    while {$now < $::hold_margin && $tries < 3} {
      set budget [expr {[dict get $other $name] - $floor - $used}]
      if {$budget <= 0} break
      set tail $name
      if {[dict exists $chain $name tail]} {
        set tail [dict get $chain $name tail]
      }
      set setup_before [fix_setup_through $name]
      # insert_buffer appends a number to the names that it is given
      set made [insert_buffer -buffer_cell $cell -net [driven_net $tail] \
        -buffer_name fix_hold_$inserted -net_name fix_hold_net_$inserted]
      set buffer [get_full_name $made]
      if {[$block findInst $buffer] eq "NULL"} {
        error "fix: insert_buffer made no instance $buffer"
      }
      set delta [expr {$::env(FIX_SS_FACTOR) * ($setup_before - [fix_setup_through $name])}]
      set after [endpoint_hold $endpoint]
      if {$delta > $budget || $after <= $now} {
        puts [format "FIX %s on %s taken out: hold %.2f -> %.2f ps, %.2f ps at SS against %.2f ps of room" \
          $buffer $tail $now $after $delta $budget]
        remove_buffers $buffer
        incr inserted
        break
      }
      puts [format "FIX %s after %s: %s hold %.2f -> %.2f ps, %.2f ps added at SS of %.2f ps of room" \
        $buffer $tail $endpoint $now $after $delta $budget]
      dict set chain $name tail $buffer/Y
      dict set chain $name used [expr {([dict exists $chain $name used] ? [dict get $chain $name used] : 0.0) + $delta}]
      set used [expr {$used + $delta}]
      set now $after
      incr inserted
      incr tries
    }
  }
  puts [format "FIX endpoint %s: hold %.2f -> %.2f ps%s" $endpoint $start $now \
    [expr {$now < $::hold_margin ? " (still under the margin)" : ""}]]
}

fix_summary edited
write_db $::env(RESULTS_DIR)/6_fix_hold.odb
