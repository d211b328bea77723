# Setup and hold of a stage's database in one mode, for the run records

source $::env(SCRIPTS_DIR)/util.tcl

# The sign-off view, with the test ports held as the modes hold them
unset -nocomplain ::env(VCE_SCAN_FREE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb

if {[string match 4_* $::env(REPORT_SOURCE)] || [string match 5_* $::env(REPORT_SOURCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
