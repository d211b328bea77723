// Writeback path: two chains meet at mid-height, bank0 into bank1 going up and bank3
// into bank2 going down, and the east output register picks between them while
// writeback credits last. A small record keeps the lines whose last beat has left but
// whose last credit has not returned. Credits come back in beat order and beats always
// leave in first and last pairs, so every second credit completes the oldest recorded line.
module vce_wb_path
  import vce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Writeback beats from the banks
  input  logic [BANKS-1:0]                 wb_valid,
  output logic [BANKS-1:0]                 wb_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  wb_line,
  input  logic [BANKS-1:0]                 wb_last,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]  wb_data,

  // Lookup for the miss arbiter
  input  logic [LINE_BITS-1:0]             check_line,
  output logic                             check_hit,

  // East pins
  output logic                             mem_wb_valid,
  output logic [LINE_BITS-1:0]             mem_wb_line,
  output logic                             mem_wb_last,
  output logic [BEAT_BITS-1:0]             mem_wb_data,
  input  logic                             mem_wb_credit,

  // No beat in the path, and every writeback credit back
  output logic                             empty,
  output logic                             complete
);

  localparam int CREDIT_BITS = $clog2(WB_CREDITS + 1);
  localparam int RECORD_DEPTH = WB_CREDITS / 2;
  localparam int RECORD_BITS = $clog2(RECORD_DEPTH);

  logic                          lower_valid;
  logic                          lower_ready;
  logic [LINE_BITS-1:0]          lower_line;
  logic                          lower_last;
  logic [BEAT_BITS-1:0]          lower_data;
  logic                          upper_valid;
  logic                          upper_ready;
  logic [LINE_BITS-1:0]          upper_line;
  logic                          upper_last;
  logic [BEAT_BITS-1:0]          upper_data;
  logic                          send;
  logic [CREDIT_BITS-1:0]        credits;
  logic                          credit_return;
  logic                          credit_odd;
  logic                          record_push;
  logic                          record_pop;
  logic [RECORD_BITS-1:0]        record_write;
  logic [RECORD_BITS-1:0]        record_read;
  logic [RECORD_DEPTH-1:0]       record_valid;
  logic [RECORD_DEPTH-1:0]       record_clk;
  logic [BANKS-1:0]              bank_hit;
  logic [RECORD_DEPTH-1:0]       record_hit;

  // Lower chain, at bank1
  vce_wb_stage u_stage_lower (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upstream_valid (wb_valid[0]),
    .upstream_ready (wb_ready[0]),
    .upstream_line  (wb_line[0]),
    .upstream_last  (wb_last[0]),
    .upstream_data  (wb_data[0]),
    .local_valid    (wb_valid[1]),
    .local_ready    (wb_ready[1]),
    .local_line     (wb_line[1]),
    .local_last     (wb_last[1]),
    .local_data     (wb_data[1]),
    .enable         (1'b1),
    .load           (),
    .out_valid      (lower_valid),
    .out_ready      (lower_ready),
    .out_line       (lower_line),
    .out_last       (lower_last),
    .out_data       (lower_data)
  );

  // Upper chain, at bank2
  vce_wb_stage u_stage_upper (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upstream_valid (wb_valid[3]),
    .upstream_ready (wb_ready[3]),
    .upstream_line  (wb_line[3]),
    .upstream_last  (wb_last[3]),
    .upstream_data  (wb_data[3]),
    .local_valid    (wb_valid[2]),
    .local_ready    (wb_ready[2]),
    .local_line     (wb_line[2]),
    .local_last     (wb_last[2]),
    .local_data     (wb_data[2]),
    .enable         (1'b1),
    .load           (),
    .out_valid      (upper_valid),
    .out_ready      (upper_ready),
    .out_line       (upper_line),
    .out_last       (upper_last),
    .out_data       (upper_data)
  );

  // East output register at mid-height, which sends every beat it holds
  vce_wb_stage u_stage_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upstream_valid (lower_valid),
    .upstream_ready (lower_ready),
    .upstream_line  (lower_line),
    .upstream_last  (lower_last),
    .upstream_data  (lower_data),
    .local_valid    (upper_valid),
    .local_ready    (upper_ready),
    .local_line     (upper_line),
    .local_last     (upper_last),
    .local_data     (upper_data),
    .enable         (credits != '0),
    .load           (send),
    .out_valid      (mem_wb_valid),
    .out_ready      (1'b1),
    .out_line       (mem_wb_line),
    .out_last       (mem_wb_last),
    .out_data       (mem_wb_data)
  );

  // Writeback credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_odd <= 1'b0;
      credits <= CREDIT_BITS'(WB_CREDITS);
    end else begin
      credit_return <= mem_wb_credit;
      credit_odd <= credit_odd ^ credit_return;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // Record of incomplete writebacks. At most WB_CREDITS beats are uncredited, and first
  // and last beats alternate among them, so at most half of them end a line.
  assign record_push = mem_wb_valid & mem_wb_last;
  assign record_pop = credit_return & credit_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_valid <= '0;
    end else begin
      if (record_push) begin
        record_write <= (record_write == RECORD_BITS'(RECORD_DEPTH - 1)) ? '0 : record_write + 1'b1;
        record_valid[record_write] <= 1'b1;
      end
      if (record_pop) begin
        record_read <= (record_read == RECORD_BITS'(RECORD_DEPTH - 1)) ? '0 : record_read + 1'b1;
        record_valid[record_read] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    logic [LINE_BITS-1:0] stored_line;

    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push & (record_write == RECORD_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (record_clk[entry])
    );

    always_ff @(posedge record_clk[entry]) begin
      stored_line <= mem_wb_line;
    end

    assign record_hit[entry] = record_valid[entry] & (stored_line == check_line);
  end

  // Line lookup over every place a writeback can be
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_hit
    assign bank_hit[bank] = wb_valid[bank] & (wb_line[bank] == check_line);
  end

  assign check_hit = (|bank_hit)
                   | (|record_hit)
                   | (lower_valid & (lower_line == check_line))
                   | (upper_valid & (upper_line == check_line))
                   | (mem_wb_valid & (mem_wb_line == check_line));

  assign empty = ~lower_valid & ~upper_valid & ~mem_wb_valid;
  assign complete = (credits == CREDIT_BITS'(WB_CREDITS));

endmodule
