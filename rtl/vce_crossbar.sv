// Crossbar from the four lanes to the four banks, with one output register per bank. When
// a lane slot is loaded it records which slots of the other lanes hold an older update for
// the same bank, and it drops each one as that slot is taken. A lane head moves only once
// its record is empty, so the head that moves to a bank is always that bank's oldest update,
// and it moves whenever the bank's output register is empty or being emptied.
module vce_crossbar
  import vce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Lane slots, slot s of lane i at index 2i+s
  input  logic [2*LANES-1:0]                   slot_valid,
  input  logic [2*LANES-1:0]                   slot_load,
  input  logic [LANES-1:0][BANK_BITS-1:0]      load_bank,
  input  logic [2*LANES-1:0][BANK_BITS-1:0]    slot_bank,
  input  logic [2*LANES-1:0][ID_BITS-1:0]      slot_id,
  input  logic [2*LANES-1:0][VALUE_BITS-1:0]   slot_value,
  input  logic [2*LANES-1:0]                   slot_op,
  input  logic [LANES-1:0]                     head_slot,
  output logic [LANES-1:0]                     take,

  // Bank inputs
  output logic [BANKS-1:0]                     upd_valid,
  input  logic [BANKS-1:0]                     upd_ready,
  output logic [BANKS-1:0][ID_BITS-1:0]        upd_id,
  output logic [BANKS-1:0][VALUE_BITS-1:0]     upd_value,
  output logic [BANKS-1:0]                     upd_op,

  // No update in the lanes or the output registers
  output logic                                 empty
);

  localparam int SLOTS = 2 * LANES;
  localparam int OTHERS = 2 * (LANES - 1);

  logic [SLOTS-1:0]                   slot_release;
  logic [SLOTS-1:0]                   slot_free;
  logic [BANKS-1:0]                   bank_open;
  logic [BANKS-1:0]                   bank_load;
  logic [LANES-1:0][BANKS-1:0]        lane_grant;

  assign bank_open = ~upd_valid | upd_ready;

  // Older updates for the same bank
  // Each slot keeps one bit for every slot of the other lanes. A slot loaded in the same
  // cycle in a lower lane counts as older.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign slot_release[2*lane] = take[lane] & ~head_slot[lane];
    assign slot_release[2*lane+1] = take[lane] & head_slot[lane];

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic [OTHERS-1:0] waits_for;
      logic [OTHERS-1:0] older;
      logic [OTHERS-1:0] leaving;

      for (genvar other = 0; other < LANES; other++) begin : g_other
        for (genvar t = 0; t < 2; t++) begin : g_other_slot
          if (other != lane) begin : g_record
            localparam int BIT = 2 * (other < lane ? other : other - 1) + t;
            logic held;
            logic arriving;

            assign held = slot_valid[2*other+t] & ~slot_release[2*other+t] & (slot_bank[2*other+t] == load_bank[lane]);
            assign arriving = (other < lane) & slot_load[2*other+t] & (load_bank[other] == load_bank[lane]);
            assign older[BIT] = held | arriving;
            assign leaving[BIT] = slot_release[2*other+t];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (slot_load[2*lane+s]) begin
          waits_for <= older;
        end else begin
          waits_for <= waits_for & ~leaving;
        end
      end

      assign slot_free[2*lane+s] = slot_valid[2*lane+s] & (head_slot[lane] == 1'(s)) & ~(|waits_for);
    end
  end

  // Switch
  // Slots are selected directly to keep head_slot off the wide data path.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_output
    logic [SLOTS-1:0]         select;
    logic [ID_BITS-1:0]       next_id;
    logic [VALUE_BITS-1:0]    next_value;
    logic                     next_op;
    logic                     bank_clk;
    logic [ID_BITS-1:0]       id_q;
    logic [VALUE_BITS-1:0]    value_q;
    logic                     op_q;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      assign select[slot] = slot_free[slot] & (slot_bank[slot] == BANK_BITS'(bank));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
      assign lane_grant[lane][bank] = bank_open[bank] & (select[2*lane] | select[2*lane+1]);
    end

    assign bank_load[bank] = bank_open[bank] & (|select);

    always_comb begin
      next_id = '0;
      next_value = '0;
      next_op = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        next_id = next_id | ({ID_BITS{select[slot]}} & slot_id[slot]);
        next_value = next_value | ({VALUE_BITS{select[slot]}} & slot_value[slot]);
        next_op = next_op | (select[slot] & slot_op[slot]);
      end
    end

    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      id_q <= next_id;
      value_q <= next_value;
      op_q <= next_op;
    end

    assign upd_id[bank] = id_q;
    assign upd_value[bank] = value_q;
    assign upd_op[bank] = op_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign take[lane] = |lane_grant[lane];
  end

  // Output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= (upd_valid & ~upd_ready) | bank_load;
    end
  end

  assign empty = ~(|slot_valid) & ~(|upd_valid);

endmodule
