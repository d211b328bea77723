# Procedures of the hold trim's sessions (trim_swap.tcl, trim_setup.tcl),
# sourced after fix_session.tcl

proc trim_master {name} {
  [ord::get_db] findMaster $name
}

# The same cell in the next faster or slower Vt, or "" where the kit has
# none of the same size
proc trim_vt {master step} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach suffix $order {
    if {[string match *$suffix $master]} {
      set index [expr {[lsearch -exact $order $suffix] + ($step eq "faster" ? 1 : -1)}]
      if {$index < 0 || $index >= [llength $order]} {
        return ""
      }
      set name [string range $master 0 end-[string length $suffix]][lindex $order $index]
      set candidate [trim_master $name]
      set current [trim_master $master]
      if {$candidate eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
      }
      if {[$candidate getWidth] != [$current getWidth] || [$candidate getHeight] != [$current getHeight]} {
        return ""
      }
      return $name
    }
  }
  return ""
}

proc trim_swap_cell {name to} {
  replace_cell [get_cells $name] $to
}

# The buffers and clock gates on a register's clock path, from the register
# up to the first cell that is neither (a partition clock mux, a port)
proc trim_clock_cells {clock_pin} {
  set cells {}
  set pin $clock_pin
  for {set depth 0} {$depth < 100} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
      set input [get_pins -quiet [get_full_name $cell]/A]
    } elseif {[string match ICG* $master]} {
      set input [get_pins -quiet [get_full_name $cell]/CLK]
    } else {
      break
    }
    if {[llength $input] != 1} break
    lappend cells [get_full_name $cell]
    set pin $input
  }
  return $cells
}

# A list of swaps, "instance from to" a line; each instance must still be
# of its first master when the list is read
proc trim_read_swaps {file} {
  set swaps {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} {
      error "trim: unread line in $file: $line"
    }
    lassign $line name from to
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "trim: no instance $name"
    }
    lappend swaps $line
  }
  close $handle
  return $swaps
}

proc trim_write_swaps {file swaps} {
  set out [open $file w]
  foreach swap $swaps {
    puts $out $swap
  }
  close $out
}
