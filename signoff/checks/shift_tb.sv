// Scan shift through every chain of a stitched netlist
`timescale 1ps / 1ps

module shift_tb;

  // Chains, the instance and the clock periods come from the chain map.
  `include "shift_config.svh"

  logic clk = CLOCK_START;
  logic scan_clk = CLOCK_START;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SHIFT_DUT

  // Clocks
  // In the top both clocks start high, so that scan_clk is one eighth of clk
  // with rising edges aligned, and the phase generator makes the five shift
  // clocks from both. A bank alone starts low and shifts in mid-period.
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) scan_clk = ~scan_clk;

  int longest;
  int errors = 0;
  int checked = 0;
  bit loaded [CHAINS][2 * MAX_LENGTH];
  int ones = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      for (int bit_index = 0; bit_index < 2 * MAX_LENGTH; bit_index++) begin
        loaded[chain][bit_index] = 1'($urandom_range(1, 0));
        ones += int'(loaded[chain][bit_index]);
      end
    end

    // Two periods let the phase generator settle from its random start.
    #(2 * SHIFT_PERIOD);

    // Each period shifts one bit into every chain. A bit applied in period t
    // leaves the chain's last register in period t + LENGTH - 1.
    for (int period = 0; period < 2 * longest; period++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = period < 2 * LENGTH[chain] ? loaded[chain][period] : 1'b0;
      end
      #(SHIFT_PERIOD - 100);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = period - LENGTH[chain] + 1;
        if (source >= 0 && source < LENGTH[chain]) begin
          automatic bit expected = loaded[chain][source] ^ PARITY[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("SHIFT MISMATCH chain %0d period %0d: scan_out %b, expected %b (bit %0d)",
                       chain, period, scan_out[chain], expected, source);
            end
          end
        end
      end
      #100;
    end

    // A pattern of one value only would hide a missing inversion.
    if (errors == 0 && checked > 0 && ones > 0 && ones < 2 * MAX_LENGTH * CHAINS) begin
      $display("SHIFT PASS %0d chains, %0d bits checked, %0d ones loaded", CHAINS, checked, ones);
    end else begin
      $display("SHIFT FAIL %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
