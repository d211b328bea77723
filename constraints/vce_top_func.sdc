# vce_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 1250

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI4-Lite clock
# The AXI clock gate passes every second core edge, the ones that
# clk_axi_phase enables. Placement may clone the gate (clone_1_...), and the
# clock then sits on every copy.
# The flow loads the slow and fast corners in one session, where OpenSTA gives
# a generated clock the slow corner's latency up to its source at the fast
# corner too. Hold repair then chased some 270 ps of false hold misses into
# the AXI registers, so the flow (VCE_AXI_ON_CLK) times them on clk, one
# core period at a time. That is as tight as clk_axi or tighter.
if {![info exists ::env(VCE_AXI_ON_CLK)]} {
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 3 5} \
    [get_pins *u_clock_ctrl.u_axi_gate.u_icg/GCLK]
  set_clock_uncertainty -setup 40 [get_clocks clk_axi]
  set_clock_uncertainty -hold 10 [get_clocks clk_axi]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The tester holds its shift clock low outside test mode.
set_case_analysis 0 [get_ports scan_clk]

# Test mode is off, so every partition clock mux passes clk, and scan enable
# and the chain inputs are low. The flow sets VCE_SCAN_FREE and holds only
# the muxes' selects, so that the shift paths get hold repair and the scan
# enable, which test mode gates, gets its buffer tree. The tree builder may
# clone a mux (clone_1_...), so the pins are matched on every copy.
if {![info exists ::env(VCE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
} else {
  set_case_analysis 0 [get_pins {*u_clock_ctrl.u_mux_*.u_select_inv/A *u_clock_ctrl.u_mux_*.u_mux/B2}]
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
# Views for the chip leave the ports undriven, because write_timing_model
# would count a driver into every arc.
if {![info exists ::env(VCE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# West update lanes
# up_ready leaves a lane register. The lane source launches up_valid and
# up_data 500 ps into the cycle and so keeps 750 ps to catch a signal from
# us. We give up_ready the same split in the other direction: it must be at
# the pin 750 ps before the edge.
set west_inputs [get_ports {up_valid[*] up_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 500 $west_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival clk] -max 750 [get_ports {up_ready[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {up_ready[*]}]

# East line requests, fills and writebacks
set east_inputs [get_ports {mem_req_credit mem_fill_valid mem_fill_tag[*] mem_fill_last mem_fill_data[*] mem_wb_credit}]
set east_outputs [get_ports {mem_req_valid mem_req_line[*] mem_req_tag[*] mem_fill_credit mem_wb_valid mem_wb_line[*] mem_wb_last mem_wb_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 600 $east_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $east_inputs
set_output_delay {*}[at_mean_arrival clk] -max 650 $east_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $east_outputs

# AXI clock phase
# clk_axi_phase leaves the chip's clock divider, a register on clk beside
# the engine, so like a bank input it arrives 40% into the cycle (500 ps).
# The rest covers the route from the north pin to the AXI clock gate at
# mid-height and the gate's enable setup.
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports clk_axi_phase]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports clk_axi_phase]

# North AXI4-Lite registers, on the divided clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
if {![info exists ::env(VCE_AXI_ON_CLK)]} {
  set_input_delay {*}[at_mean_arrival clk_axi] -max 1250 $axi_inputs
  set_input_delay {*}[at_mean_arrival clk_axi] -min 0 $axi_inputs
  set_output_delay {*}[at_mean_arrival clk_axi] -max 1250 $axi_outputs
  set_output_delay {*}[at_mean_arrival clk_axi] -min 0 $axi_outputs
} else {
  set_input_delay {*}[at_mean_arrival clk] -max 0 $axi_inputs
  set_input_delay {*}[at_mean_arrival clk] -min 0 $axi_inputs
  set_output_delay {*}[at_mean_arrival clk] -max 0 $axi_outputs
  set_output_delay {*}[at_mean_arrival clk] -min 0 $axi_outputs
}

# Test ports while the flow leaves them free
# Test mode never changes while the core runs, so the flow times it from the
# clock edge. That sizes the scan enable tree that it gates, which is timed
# for real from the retiming flop and in shift at sign-off.
if {[info exists ::env(VCE_SCAN_FREE)]} {
  set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports test_mode]
  set_output_delay {*}[at_mean_arrival clk] -max 500 [get_ports {scan_out[*]}]
  set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
}

# Resets
# Both resets are asynchronous and reach only the first stage of their
# synchronizers. Their paths are bounded at one core period and have no hold
# check, since the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $period
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
