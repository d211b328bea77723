# Clock arrivals at registers and partition clock muxes, in sta (openroad for a database), with CHECK_* set by arrivals.py

# Flat session
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
source [file join [file dirname [info script]] session.tcl]

proc report_pin {kind pin} {
  sta::redirect_string_begin
  sta::report_arrival $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "ARRIVAL $kind [get_full_name $pin] $line"
    }
  }
}

# Register clock pins, banks' registers included
# The timer counts memories, and a bank timed by its Liberty view, as
# registers, so they are left out by name.
set registers 0
set macros 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(CHECK_MACROS)} {
    incr macros
    continue
  }
  report_pin register $pin
  incr registers
}
puts "REGISTERS $registers macros $macros"

# Partition clock mux outputs, where the shift phases are created
set muxes [get_pins -quiet {u_clock_ctrl.u_mux_*.u_mux/Y}]
foreach pin $muxes {
  report_pin mux $pin
}
puts "MUXES [llength $muxes]"
puts "ARRIVALS DONE"
