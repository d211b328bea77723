// Fill path: takes fill beats from the east pins and hands each to its bank on one
// broadcast bus. The buffer holds FILL_CREDITS beats, counting the head register that
// drives the bus, and a credit goes back to the fabric when the bank takes the head.
// Because the fabric can never send more beats than the buffer holds, the east input
// register always has room to move on.
module vce_fill_path
  import vce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // East pins
  input  logic                      mem_fill_valid,
  input  logic [REQ_TAG_BITS-1:0]   mem_fill_tag,
  input  logic                      mem_fill_last,
  input  logic [BEAT_BITS-1:0]      mem_fill_data,
  output logic                      mem_fill_credit,

  // Broadcast to the banks
  output logic [BANKS-1:0]          fill_valid,
  input  logic [BANKS-1:0]          fill_ready,
  output logic [MSHR_BITS-1:0]      fill_mshr,
  output logic                      fill_last,
  output logic [BEAT_BITS-1:0]      fill_data,

  // No beat held
  output logic                      empty
);

  localparam int QUEUE_DEPTH = FILL_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_BITS = REQ_TAG_BITS + 1 + BEAT_BITS;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  logic                       input_valid;
  entry_t                     input_entry;
  logic                       input_clk;
  entry_t                     queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]     queue_clk;
  logic [QUEUE_DEPTH-1:0]     queue_write;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [POINTER_BITS:0]      queue_count;
  logic                       head_valid;
  logic                       head_clk;
  logic                       head_taken;
  logic                       head_open;
  logic                       head_from_queue;
  logic                       head_from_input;
  logic                       queue_push;
  logic                       queue_pop;

  // East input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mem_fill_valid;
    end
  end

  vce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (mem_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry <= {mem_fill_tag, mem_fill_last, mem_fill_data};
  end

  // Head and queue moves
  assign head_valid = |fill_valid;
  assign head_taken = |(fill_valid & fill_ready);
  assign head_open = ~head_valid | head_taken;
  assign head_from_queue = head_open & (queue_count != '0);
  assign head_from_input = head_open & (queue_count == '0) & input_valid;
  assign queue_pop = head_from_queue;
  assign queue_push = input_valid & ~head_from_input;

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(queue_push) - (POINTER_BITS+1)'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    assign queue_write[entry] = queue_push & (write_pointer == POINTER_BITS'(entry));

    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    entry_t stored;

    always_ff @(posedge queue_clk[entry]) begin
      stored <= input_entry;
    end

    assign queue[entry] = stored;
  end

  // Head register, which drives the broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else if (head_open) begin
      fill_valid <= '0;
      if (head_from_queue) begin
        fill_valid[queue[read_pointer][ENTRY_BITS-1 -: BANK_BITS]] <= 1'b1;
      end else if (head_from_input) begin
        fill_valid[input_entry[ENTRY_BITS-1 -: BANK_BITS]] <= 1'b1;
      end
    end
  end

  vce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_queue | head_from_input),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_queue) begin
      {fill_mshr, fill_last, fill_data} <= queue[read_pointer][ENTRY_BITS-BANK_BITS-1:0];
    end else begin
      {fill_mshr, fill_last, fill_data} <= input_entry[ENTRY_BITS-BANK_BITS-1:0];
    end
  end

  // Fill credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_credit <= 1'b0;
    end else begin
      mem_fill_credit <= head_taken;
    end
  end

  assign empty = ~input_valid & ~head_valid;

endmodule
