// Miss arbiter: picks one bank's line request per cycle, round robin, and sends it east.
// The round robin runs on the requests seen at the last edge, so a bank's miss_ready
// depends on registers only and never on another bank's miss_valid in the same cycle.
// A request waits in the arbiter register while request credits are out or while a
// writeback of its line is still inside the engine or not yet complete. The writeback
// lookup is made one cycle ahead on the next contents of the arbiter register.
module vce_miss_arbiter
  import vce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Line requests from the banks
  input  logic [BANKS-1:0]                 miss_valid,
  output logic [BANKS-1:0]                 miss_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  miss_line,
  input  logic [BANKS-1:0][MSHR_BITS-1:0]  miss_mshr,

  // Writeback lookup in the writeback path
  output logic [LINE_BITS-1:0]             wb_check_line,
  input  logic                             wb_check_hit,

  // East pins
  output logic                             mem_req_valid,
  output logic [LINE_BITS-1:0]             mem_req_line,
  output logic [REQ_TAG_BITS-1:0]          mem_req_tag,
  input  logic                             mem_req_credit,

  // No request held
  output logic                             empty
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  logic                       arbiter_valid;
  logic                       arbiter_hold;
  logic [LINE_BITS-1:0]       arbiter_line;
  logic [REQ_TAG_BITS-1:0]    arbiter_tag;
  logic [BANK_BITS-1:0]       last_grant;
  logic [CREDIT_BITS-1:0]     credits;
  logic                       credit_return;
  logic                       send;
  logic                       arbiter_open;
  logic [BANK_BITS-1:0]       candidate;
  logic [BANK_BITS-1:0]       grant_bank;
  logic                       grant_found;
  logic                       take;
  logic                       arbiter_clk;
  logic                       east_clk;
  logic [BANKS-1:0]           requests_seen;

  // Requests at the last edge
  // A bank holds miss_valid until it is taken, so a request seen at the last
  // edge is still there unless it was taken then. A bank that was just served
  // comes last in the round robin and may be offered a slot it no longer uses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_seen <= '0;
    end else begin
      requests_seen <= miss_valid;
    end
  end

  // Round robin, starting after the last bank served
  always_comb begin
    grant_bank = last_grant;
    grant_found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_grant + BANK_BITS'(step);
      if (!grant_found && requests_seen[candidate]) begin
        grant_bank = candidate;
        grant_found = 1'b1;
      end
    end
  end

  // Send and take
  assign send = arbiter_valid & ~arbiter_hold & (credits != '0);
  assign arbiter_open = ~arbiter_valid | send;

  always_comb begin
    miss_ready = '0;
    miss_ready[grant_bank] = arbiter_open & grant_found;
  end

  assign take = miss_ready[grant_bank] & miss_valid[grant_bank];

  // Writeback lookup on the next contents
  assign wb_check_line = take ? miss_line[grant_bank] : arbiter_line;

  // Arbiter register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbiter_valid <= 1'b0;
      arbiter_hold <= 1'b0;
      last_grant <= BANK_BITS'(BANKS - 1);
    end else begin
      arbiter_valid <= take | (arbiter_valid & ~send);
      arbiter_hold <= wb_check_hit;
      if (take) begin
        last_grant <= grant_bank;
      end
    end
  end

  vce_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    arbiter_line <= miss_line[grant_bank];
    arbiter_tag <= {grant_bank, miss_mshr[grant_bank]};
  end

  // Request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(REQ_CREDITS);
    end else begin
      credit_return <= mem_req_credit;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // East output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= send;
    end
  end

  vce_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    mem_req_line <= arbiter_line;
    mem_req_tag <= arbiter_tag;
  end

  assign empty = ~arbiter_valid & ~mem_req_valid;

endmodule
