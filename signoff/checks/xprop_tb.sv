// Four-state check of the control outputs of vce_top after reset
`timescale 1ps / 1ps

module xprop_tb;

  logic clk = 1'b0;
  logic clk_axi_phase = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] up_valid = '0;
  logic [255:0] up_data = '0;
  int errors = 0;
  int cycles = 0;
  bit checking = 1'b0;

  // Every input not named here is held at 0.
  `include "xprop_dut.svh"

  always #625 clk = ~clk;

  // clk_axi_phase is high in every second core cycle.
  always @(posedge clk) clk_axi_phase <= #100 ~clk_axi_phase;

  // Control outputs are read on the falling edge, away from every update.
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      `XPROP_CHECK
    end
  end

  // A few updates on every lane, each held until it is taken
  task automatic offer(input int count);
    for (int step = 0; step < count; step++) begin
      @(posedge clk);
      #100;
      for (int lane = 0; lane < 4; lane++) begin
        if (!up_valid[lane] || dut.up_ready[lane] === 1'b1) begin
          up_valid[lane] = 1'($urandom_range(1, 0));
          up_data[64 * lane +: 64] = {$urandom, $urandom};
        end
      end
    end
  endtask

  initial begin
    // Both resets at their minimum length of 32 core cycles
    repeat (32) @(posedge clk);
    #100;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    offer(40);
    @(posedge clk);
    #100;
    up_valid = '0;
    repeat (120) @(posedge clk);

    if (errors == 0 && cycles > 0) begin
      $display("XPROP PASS %0d cycles", cycles);
    end else begin
      $display("XPROP FAIL %0d unknown outputs in %0d cycles", errors, cycles);
    end
    $finish;
  end

endmodule
