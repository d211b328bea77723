# vce_bank, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 1250

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode is off, and scan enable and the chain inputs are low, at
# sign-off. The flow sets VCE_SCAN_FREE and leaves all three free, so that
# the shift paths get hold repair, the scan enable gets its buffer tree, and
# the views written for the top keep the scan arcs.
if {![info exists ::env(VCE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drive and load
# Views for the top leave the ports undriven, because write_timing_model
# would count a driver into every arc; the top's own cells drive them there.
if {![info exists ::env(VCE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Ports against the top
# Every bank port meets a register of the top beside the bank. We split each
# crossing 40/60: the top keeps 40% of the period (500 ps) for its register,
# the wire to the bank's edge and its buffers, and the bank gets the other
# 60% (750 ps). Inputs therefore arrive 500 ps after the edge, and outputs
# must be at the pin 500 ps before the next one.
set top_share [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]

set_input_delay {*}[at_mean_arrival clk] -max $top_share $inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk] -max $top_share [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
