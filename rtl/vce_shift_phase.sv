// Shift clock phases. In test mode scan_clk runs at one eighth of clk with rising edges
// aligned, and we sample it on a falling clk edge and delay it through flops, tapping a
// copy every three clk half-periods (1.875 ns). Each step is a half-period hop onto the
// other edge followed by a full-period hop, and the five taps are 50% duty copies of
// scan_clk. These flops make clocks and must stay off the scan chains.
module vce_shift_phase (
  input  logic clk,
  input  logic scan_clk,
  output logic shift_top,
  output logic shift_bank0,
  output logic shift_bank1,
  output logic shift_bank2,
  output logic shift_bank3
);

  logic bank0_step;
  logic bank1_step;
  logic bank2_step;
  logic bank3_step;

  // Falling edges
  always_ff @(negedge clk) begin
    shift_top <= scan_clk;
    bank1_step <= shift_bank0;
    shift_bank1 <= bank1_step;
    bank3_step <= shift_bank2;
    shift_bank3 <= bank3_step;
  end

  // Rising edges
  always_ff @(posedge clk) begin
    bank0_step <= shift_top;
    shift_bank0 <= bank0_step;
    bank2_step <= shift_bank1;
    shift_bank2 <= bank2_step;
  end

endmodule
