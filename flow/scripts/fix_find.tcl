# Closure ECO, first session: hold misses of one sign-off mode on the routed top
#
# Lists every endpoint whose hold slack at FF in FIX_MODE is under
# FIX_HOLD_MARGIN, with the pins that drive each net of its worst path, from
# its start point on (an input port or a register's output), into
# FIX_MISSES: "endpoint slack pin pin ..." a line. With FIX_MISSES unset it
# only reports (the checks after the route).
source [file join [file dirname [info script]] fix_session.tcl]

fix_summary found
if {[info exists ::env(FIX_MISSES)]} {
  set out [open $::env(FIX_MISSES) w]
  set count 0
  foreach path [fix_hold_misses] {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq ""} continue
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] eq "input"} {
          lappend drivers [get_full_name $pin]
        }
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    puts $out [concat [list [get_full_name [get_property $path endpoint]] [get_property $path slack]] $drivers]
    incr count
  }
  close $out
  puts "FIX $count hold misses of $::mode written to $::env(FIX_MISSES)"
}
