// Top testbench with the activity of bank 0 dumped while scan_clk runs
module shift_power_tb;

  vce_top_tb bench ();

  string dump_file;

  // The dump opens at the shift window's start and closes one shift period after its end.
  // Edges rather than levels are awaited because the flag starts random.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "bank0_shift.vcd";
    @(posedge bench.scan_clock_on);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut.u_bank0);
    @(negedge bench.scan_clock_on);
    $dumpoff;
    $dumpflush;
  end

endmodule
