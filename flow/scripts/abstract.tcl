# Views of a placed or routed partition for the level above, one corner a session

# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
set view_corner $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

if {$::env(ABSTRACT_SOURCE) ni {3_place 3_5_place_dp}} {
  set ::clock_tree_built 1
}
set ::env(VCE_ABSTRACT) 1
read_sdc $::env(VCE_SDC)
# A routed partition brings its extracted wires, a placed one estimates them.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# write_timing_model counts the clock's source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
