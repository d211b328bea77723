// Scan shift through every chain of a stitched netlist
`timescale 1ps / 1ps

module shift_tb;

  // Chains, the instance and the clock periods come from the chain map.
  `include "shift_config.svh"

  logic clk = CLOCK_START;
  logic scan_clk = CLOCK_START;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic clk_axi_phase;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SHIFT_DUT

  // Clocks
  // In the top both clocks start high, so that scan_clk is one eighth of clk
  // with rising edges aligned, and the phase generator makes the five shift
  // clocks from both. A bank alone starts low and shifts in mid-period.
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) scan_clk = ~scan_clk;

  // clk_axi_phase toggles in every clk cycle, as from the chip's divider. With
  // +axi_phase=1 it is high in the cycles that start on a scan_clk edge.
  int axi_phase = 0;

  initial begin
    void'($value$plusargs("axi_phase=%d", axi_phase));
    clk_axi_phase = 1'(axi_phase);
  end

  always @(posedge clk) clk_axi_phase <= #100 ~clk_axi_phase;

  // Edges of the AXI clock, counted in every shift period
  int axi_edges [] = new[AXI_GATES];

`ifdef AXI_GATE_CLOCKS
  wire [AXI_GATES-1:0] axi_gate_clocks = `AXI_GATE_CLOCKS;

  for (genvar gate = 0; gate < AXI_GATES; gate++) begin : g_axi_edges
    always @(posedge axi_gate_clocks[gate]) axi_edges[gate]++;
  end
`endif

  int longest;
  int errors = 0;
  int checked = 0;
  bit loaded [CHAINS][2 * MAX_LENGTH];
  int ones = 0;

  function automatic bit applied(int chain, int period);
    return period >= 0 && period < 2 * LENGTH[chain] ? loaded[chain][period] : 1'b0;
  endfunction

  // Capture test
  // We load every chain, hold scan_en low for one period and shift the chains
  // out. Bits that leave before that period must match a plain shift, and from
  // then on we count the bits that differ from one. The top retimes scan_en
  // like scan_in, so every partition takes exactly one capture edge.
  task automatic capture();
    automatic int capture_period = longest;
    automatic int periods = 2 * longest + 2;
    automatic int single_edges [] = new[AXI_GATES];
    automatic string unloaded [CHAINS];
    automatic int changed [CHAINS];

    for (int period = 0; period < periods; period++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied(chain, period);
      end
      scan_en = period != capture_period;
      for (int gate = 0; gate < AXI_GATES; gate++) begin
        axi_edges[gate] = 0;
      end
      #(SHIFT_PERIOD - 100);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = period - LENGTH[chain] + 1;
        automatic bit shifted = applied(chain, source) ^ PARITY[chain];
        unloaded[chain] = {unloaded[chain], scan_out[chain] ? "1" : "0"};
        if (source >= 0 && period < capture_period) begin
          checked++;
          if (scan_out[chain] !== shifted) begin
            errors++;
            if (errors <= 10) begin
              $display("SHIFT MISMATCH chain %0d period %0d before capture: scan_out %b, expected %b",
                       chain, period, scan_out[chain], shifted);
            end
          end
        end else if (period >= capture_period) begin
          changed[chain] += int'(scan_out[chain] !== shifted);
        end
      end
      for (int gate = 0; gate < AXI_GATES; gate++) begin
        single_edges[gate] += int'(axi_edges[gate] == 1);
      end
      #100;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CAPTURE CHAIN %0d %0d %0d %s", chain, changed[chain], periods - capture_period, unloaded[chain]);
    end
    for (int gate = 0; gate < AXI_GATES; gate++) begin
      $display("CAPTURE GATE %0d %0d %0d", gate, single_edges[gate], periods);
    end
    $display("CAPTURE DONE %0d %0d", checked, errors);
  endtask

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

    if ($test$plusargs("capture")) begin
      capture();
      $finish;
    end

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
