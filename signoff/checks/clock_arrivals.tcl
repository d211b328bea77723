# Clock arrivals at registers and partition clock muxes: openroad -exit signoff/checks/clock_arrivals.tcl, with CHECK_* set by the calling check

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# Flat design, from the levels' final netlists or from one database
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

# Constraints of the mode, then parasitics, since a load set after the SPEF
# is timed wrongly until the SPEF is read again
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_DB)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_RC)
  estimate_parasitics -placement
} else {
  foreach {path spef} $::env(CHECK_SPEF) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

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
set registers 0
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} continue
  report_pin register [get_pins -of_objects $cell -filter "name == CLK"]
  incr registers
}
puts "REGISTERS $registers"

# Partition clock mux outputs, where the shift phases are defined
foreach pin [get_pins -hierarchical -quiet *u_mux_*/Y] {
  report_pin mux $pin
}
puts "ARRIVALS DONE"
