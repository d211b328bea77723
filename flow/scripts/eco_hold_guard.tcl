# Hold guard for the ECO's Vt swaps, in a session of its own after the route
#
# The route session's last step swaps cells to a faster Vt where setup still
# misses on extracted wires, and it does not look at hold. At the top, the
# swaps of run top_eco_01 took hold in the flow's view from +3.3 to -3.8 ps,
# and sign-off read -2.8 ps at FF on one input path. This session times the
# routed database on the route session's extraction, and gives each swapped
# cell its earlier master back where any of its pins has less hold slack than
# HOLD_SLACK_MARGIN. A swap keeps the footprint, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The masters before the swaps
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
foreach inst [[[$before_db getChip] getBlock] getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $before_db

set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) ne [[$inst getMaster] getName]} {
    lappend swapped $inst
  }
}
puts "ECO hold guard: [llength $swapped] cells swapped to a faster Vt"

# Parasitics and constraints as in the route session
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(OBJECTS_DIR)/6_eco.spef
if {![file exists $spef]} {
  error "no extraction of the route session: $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(VCE_SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin $::env(HOLD_SLACK_MARGIN)
set reverted 0
foreach inst $swapped {
  set name [$inst getName]
  set slack [hold_slack $inst]
  if {$slack < $margin} {
    puts [format "ECO hold guard: %s back to %s (hold slack %.1f ps)" $name $before($name) $slack]
    replace_cell $name $before($name)
    incr reverted
  }
}
puts "ECO hold guard: $reverted of [llength $swapped] swaps taken back"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
