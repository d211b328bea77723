# Flat setup and hold through the banks, in sta (openroad for a database), with CHECK_* set by flat_timing.py

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# Flat design
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
}

set hierarchical 0
set leaf 0
foreach cell [get_cells -quiet u_bank*] {
  if {[get_property $cell is_hierarchical]} {
    incr hierarchical
  } elseif {[get_property $cell ref_name] eq "vce_bank" && [$cell liberty_cell] ne "NULL"} {
    incr leaf
  }
}

# Cells without a view time nothing. Only physical cells, which have no
# signal pins, may go without one.
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] in {input output bidirect tristate}} {
      incr unlinked
      break
    }
  }
}
puts "FLAT design banks $hierarchical leaf $leaf unlinked $unlinked"

proc read_parasitics {} {
  if {[info exists ::env(CHECK_DB)]} {
    estimate_parasitics -placement
    return
  }
  set spef $::env(CHECK_SPEF)

  # A flat layout whose names hold a slash gets another divider in its
  # SPEF, and the reader must split names on that one.
  set divider /
  set header [open $spef]
  while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Parasitics, constraints, then parasitics again
# The SDC picks its port reference registers from the timed clock tree, so
# the wires must be there first. A load that the SDC sets after the SPEF is
# timed wrongly until the SPEF is read again.
if {[info exists ::env(CHECK_DB)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_RC)
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Coverage
# A driver without parasitics counts only where it has loads, since the
# extractor writes no net for an open output.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
    } elseif {$section eq "whole"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        incr unannotated
      } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
        incr unannotated
      }
    }
  }
}
puts "FLAT annotation unannotated $unannotated partial $partial"

# OpenSTA passes no rising edge through a clock gate whose enable or scan
# enable is held at 1, and leaves the registers behind it untimed.
set gates 0
set held 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || ![string match ICG* [$cell name]]} continue
  incr gates
  foreach pin [get_pins -of_objects $instance -filter "name == ENA || name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held
      break
    }
  }
}
puts "FLAT gates $gates held $held"

set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked [llength [all_registers -edge_triggered -clock_pins -clock [all_clocks]]]
puts "FLAT registers $registers clocked $clocked"
puts "FLAT endpoints [sta::endpoint_count]"

# Slack summaries
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  puts [format "FLAT %s wns %.2f tns %.2f violators %d" $check $worst $total $violators]
}

# Worst paths
sta::set_report_path_format full_clock_expanded
foreach {check side} {setup max hold min} {
  set worst [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
  puts "FLAT paths $check [llength $worst]"
  foreach path_end $worst {
    sta::report_path_end $path_end
  }
}
puts "FLAT DONE"
