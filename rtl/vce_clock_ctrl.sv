// Clock and reset control. Each partition clock is a static mux of clk and its shift
// phase, selected by test_mode, so a partition keeps one tree in both modes. clk_axi is
// the top's clock gated by clk_axi_phase, and it keeps running through a core reset. In
// test mode the gate's test enable holds it open, so the AXI registers take every
// shift_top edge, in shift and in capture, whatever clk_axi_phase does. The core reset
// is synchronized on the top's clock and the AXI reset on clk_axi.
module vce_clock_ctrl (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic clk_axi_phase,
  input  logic rst_n,
  input  logic axi_rst_n,

  // Partition clocks
  output logic clk_top,
  output logic clk_bank0,
  output logic clk_bank1,
  output logic clk_bank2,
  output logic clk_bank3,
  output logic clk_axi,

  // Synchronized resets
  output logic core_rst_n,
  output logic axi_domain_rst_n
);

  logic shift_top;
  logic shift_bank0;
  logic shift_bank1;
  logic shift_bank2;
  logic shift_bank3;

  vce_shift_phase u_shift_phase (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .shift_top   (shift_top),
    .shift_bank0 (shift_bank0),
    .shift_bank1 (shift_bank1),
    .shift_bank2 (shift_bank2),
    .shift_bank3 (shift_bank3)
  );

  // Partition clock muxes
  vce_clock_mux u_mux_top (
    .clk0    (clk),
    .clk1    (shift_top),
    .select  (test_mode),
    .clk_out (clk_top)
  );

  vce_clock_mux u_mux_bank0 (
    .clk0    (clk),
    .clk1    (shift_bank0),
    .select  (test_mode),
    .clk_out (clk_bank0)
  );

  vce_clock_mux u_mux_bank1 (
    .clk0    (clk),
    .clk1    (shift_bank1),
    .select  (test_mode),
    .clk_out (clk_bank1)
  );

  vce_clock_mux u_mux_bank2 (
    .clk0    (clk),
    .clk1    (shift_bank2),
    .select  (test_mode),
    .clk_out (clk_bank2)
  );

  vce_clock_mux u_mux_bank3 (
    .clk0    (clk),
    .clk1    (shift_bank3),
    .select  (test_mode),
    .clk_out (clk_bank3)
  );

  // AXI clock
  vce_clock_gate u_axi_gate (
    .clk         (clk_top),
    .enable      (clk_axi_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  // Reset synchronizers
  vce_sync u_core_reset_sync (
    .clk (clk_top),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  vce_sync u_axi_reset_sync (
    .clk (clk_axi),
    .d   (axi_rst_n),
    .q   (axi_domain_rst_n)
  );

endmodule
