# vce_top, scan shift and capture mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, which runs the phase generator
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Tester shift clock, locked to clk with rising edges aligned
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Shift phases
# The phase generator samples scan_clk on the falling clk edge at 625 ps and
# steps it on by three half-periods per phase, so the phases rise at clk
# edges 2, 5, 8, 11 and 14 and fall eight edges later. Each is created on
# the output of its partition clock mux rather than on a generator flop, so
# the generator's own flops see the phases only as data. The tree builder
# may clone a mux (clone_1_...), and the phase then sits on every copy.
set phase_edges {
  shift_top   u_mux_top   {2 10 18}
  shift_bank0 u_mux_bank0 {5 13 21}
  shift_bank1 u_mux_bank1 {8 16 24}
  shift_bank2 u_mux_bank2 {11 19 27}
  shift_bank3 u_mux_bank3 {14 22 30}
}
foreach {name mux edges} $phase_edges {
  create_generated_clock -name $name -source [get_ports clk] -edges $edges \
    [get_pins *u_clock_ctrl.$mux.u_mux/Y]
}

set_clock_uncertainty -setup 300 [get_clocks {scan_clk shift_*}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk shift_*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The loads of test_mode but the pin given, found through the buffers that
# the flow puts on its net
proc test_mode_loads {skip} {
  set loads {}
  set nets [get_nets test_mode]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_hierarchical]
            && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $out]
          }
        } elseif {[get_full_name $pin] ne [get_full_name $skip]} {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  return $loads
}

set axi_gate_test_enable [get_pins *u_clock_ctrl.u_axi_gate.u_icg/SE]
if {[llength $axi_gate_test_enable] != 1} {
  error "shift constraints: the AXI clock gate's test enable is not one pin"
}

# Test mode is on: it is held at 1 on every load of its net but one, so every
# partition clock mux passes its phase and the scan enable and scan outputs
# are ungated. The one load left free is the AXI clock gate's test enable,
# which holds the gate open in test mode. Given a constant 1 there, the timer
# disables the rising arc from CLK to GCLK of the kit's clock gate, and the
# AXI registers behind the gate would have no timed path; free, the gate
# passes both edges of shift_top. Scan enable stays free, so that both
# shift and the capture cycle are timed.
set_case_analysis 1 [test_mode_loads $axi_gate_test_enable]

# The AXI clock gate's test enable follows test_mode, which the tester holds
# at 1 for a whole test session (integration notes, section Test access), so
# it changes only between sessions and has no capture edge to meet. Its setup
# path from the port keeps the bound of an asynchronous input, one scan_clk
# period from the edge that launches it; its hold check stays.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] -to $axi_gate_test_enable 10000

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

# Test ports
# scan_in and scan_en meet the retiming registers on shift_bank3 and
# scan_out leaves those on shift_top, so a 4 ns budget on either side of a
# scan_clk edge leaves over 2 ns for the wires. scan_clk itself clocks no
# register, so the budgets count from the mean arrival of the phase that
# the retiming registers run on, at the slow corner where a session has
# several.
proc phase_arrival {clock} {
  if {[catch {mean_clock_arrival $clock} arrival]} {
    set arrival [mean_clock_arrival $clock slow]
  }
  return $arrival
}
set capture [phase_arrival shift_bank3]
set launch [phase_arrival shift_top]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock scan_clk -max [expr {4000 + $capture}] $test_inputs
set_input_delay -clock scan_clk -min $capture $test_inputs
set_output_delay -clock scan_clk -max [expr {4000 - $launch}] [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min [expr {-$launch}] [get_ports {scan_out[*]}]

# Functional ports
# The top's own registers run on shift_top, so the functional ports keep
# their functional budgets against it.
set west_inputs [get_ports {up_valid[*] up_data[*]}]
set_input_delay {*}[at_mean_arrival shift_top] -max 500 $west_inputs
set_input_delay {*}[at_mean_arrival shift_top] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival shift_top] -max 750 [get_ports {up_ready[*]}]
set_output_delay {*}[at_mean_arrival shift_top] -min 0 [get_ports {up_ready[*]}]

set east_inputs [get_ports {mem_req_credit mem_fill_valid mem_fill_tag[*] mem_fill_last mem_fill_data[*] mem_wb_credit}]
set east_outputs [get_ports {mem_req_valid mem_req_line[*] mem_req_tag[*] mem_fill_credit mem_wb_valid mem_wb_line[*] mem_wb_last mem_wb_data[*]}]
set_input_delay {*}[at_mean_arrival shift_top] -max 600 $east_inputs
set_input_delay {*}[at_mean_arrival shift_top] -min 0 $east_inputs
set_output_delay {*}[at_mean_arrival shift_top] -max 650 $east_outputs
set_output_delay {*}[at_mean_arrival shift_top] -min 0 $east_outputs

# AXI clock phase
# In test mode the AXI clock gate's test enable is test_mode, so the gate is
# open and clk_axi takes every shift_top edge whatever clk_axi_phase does.
# The port keeps the functional budget against shift_top.
set_input_delay {*}[at_mean_arrival shift_top] -max 500 [get_ports clk_axi_phase]
set_input_delay {*}[at_mean_arrival shift_top] -min 0 [get_ports clk_axi_phase]

set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}[at_mean_arrival shift_top] -max 1250 $axi_inputs
set_input_delay {*}[at_mean_arrival shift_top] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival shift_top] -max 1250 $axi_outputs
set_output_delay {*}[at_mean_arrival shift_top] -min 0 $axi_outputs

# Resets
# Both resets are asynchronous and reach only the first stage of their
# synchronizers. Their paths are bounded at one core period and have no hold
# check, since the pin has no clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 1250
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
