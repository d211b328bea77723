// Lane input stage. An update that crosses the west pins is written into a free slot of
// a two-slot queue, with its bank and the reduction operation of that cycle, and the
// crossbar reads both slots and takes the head. up_ready is a register that stays high
// while a slot will still be free after the edge, so a lane that is drained every cycle
// takes one update per cycle.
module vce_lane
  import vce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Control
  input  logic                             close,
  input  logic                             op,

  // West pins
  input  logic                             up_valid,
  output logic                             up_ready,
  input  logic [ID_BITS+VALUE_BITS-1:0]    up_data,

  // Slots for the crossbar
  output logic [1:0]                       slot_valid,
  output logic [1:0]                       slot_load,
  output logic [BANK_BITS-1:0]             load_bank,
  output logic [1:0][BANK_BITS-1:0]        slot_bank,
  output logic [1:0][ID_BITS-1:0]          slot_id,
  output logic [1:0][VALUE_BITS-1:0]       slot_value,
  output logic [1:0]                       slot_op,
  output logic                             head_slot,
  input  logic                             take
);

  logic                     accept;
  logic                     write_slot;
  logic [1:0]               slot_release;
  logic [1:0]               valid_next;
  logic [1:0]               slot_clk;

  assign accept = up_valid & up_ready;

  vce_hash u_hash (
    .line (up_data[VALUE_BITS+WORD_BITS +: LINE_BITS]),
    .bank (load_bank)
  );

  // Queue control
  assign slot_load[0] = accept & ~write_slot;
  assign slot_load[1] = accept & write_slot;
  assign slot_release[0] = take & ~head_slot;
  assign slot_release[1] = take & head_slot;
  assign valid_next = (slot_valid & ~slot_release) | slot_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      up_ready <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      write_slot <= write_slot ^ accept;
      head_slot <= head_slot ^ take;
      up_ready <= ~close & ~(&valid_next);
    end
  end

  // Slot storage
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [ID_BITS-1:0]       id_q;
    logic [VALUE_BITS-1:0]    value_q;
    logic                     op_q;
    logic [BANK_BITS-1:0]     bank_q;

    always_ff @(posedge slot_clk[slot]) begin
      id_q <= up_data[VALUE_BITS +: ID_BITS];
      value_q <= up_data[VALUE_BITS-1:0];
      op_q <= op;
      bank_q <= load_bank;
    end

    assign slot_id[slot] = id_q;
    assign slot_value[slot] = value_q;
    assign slot_op[slot] = op_q;
    assign slot_bank[slot] = bank_q;
  end

endmodule
