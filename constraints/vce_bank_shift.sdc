# vce_bank, scan shift and capture mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 10000

# Shift phase at the bank's clock port
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode is on while shifting. Scan enable stays free, so that both the
# shift paths and the capture cycle are timed.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports against the top
# In shift the top's own registers run on shift_top, which rises 1875 ps
# before shift_bank0 and 7500 ps before shift_bank3. The top keeps its
# functional 500 ps on every crossing.
#
# Top to bank n, launched by shift_top: the window is 1875 * (n + 1) ps, so
# bank 0 has the least, 1875 - 500 = 1375 ps. As a delay on the bank's own
# 10 ns clock the inputs arrive 10000 - 1375 = 8625 ps after the edge. The
# scan inputs and scan enable leave the retiming registers on shift_bank3,
# 4375 ps or more ahead of any bank's edge, and fit the same figure.
#
# Bank n to the top, caught by shift_top: the window is
# 10000 - 1875 * (n + 1) ps, least for bank 3 (2500 ps). With the top's
# 500 ps the bank has 2000 ps, an output delay of 8000 ps.
#
# The scan inputs reach bank 3 from registers on its own phase, so hold is
# checked against the same edge and the minimum delays stay at 0.
set inputs [all_inputs -no_clocks]

set_input_delay {*}[at_mean_arrival clk] -max 8625 $inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk] -max 8000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
