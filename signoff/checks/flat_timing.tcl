# Flat setup and hold through the banks, in sta (openroad for a database), with CHECK_* set by flat_timing.py

# Flat session, with recovery, removal and clock gating checks
source [file join [file dirname [info script]] session.tcl]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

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
