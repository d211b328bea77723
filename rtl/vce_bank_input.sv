// The input stage loads B0 with a replay when one is offered, else with a
// crossbar update that passes admission. A crossbar update taken at the pins
// that cannot enter B0 at once waits in the skid register, which is why
// upd_ready only says that the skid register is free. Admission counts every
// crossbar update in B0 to B2 as a possible miss against the free MSHRs, the
// PUB slots and the free ways of the candidate's set.
module vce_bank_input
  import vce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Crossbar updates
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [ID_BITS-1:0]          upd_id,
  input  logic [VALUE_BITS-1:0]       upd_value,
  input  logic                        upd_op,

  // Replays, with the line and way of their MSHR
  input  logic                        rpl_valid,
  output logic                        rpl_ready,
  input  logic [MSHR_BITS-1:0]        rpl_mshr,
  input  logic [WORD_BITS-1:0]        rpl_word,
  input  logic [VALUE_BITS-1:0]       rpl_value,
  input  logic                        rpl_op,
  input  logic [LINE_BITS-1:0]        rpl_line,
  input  logic [WAY_BITS-1:0]         rpl_way,

  // Resources
  input  logic [MSHR_BITS-1:0]        mshr_free,
  output logic [SET_BITS-1:0]         candidate_set,
  input  logic [WAYS-1:0]             candidate_pinned,
  input  logic [PUB_SLOT_BITS:0]      pend_free,
  input  logic                        pend_valid,

  // Stages ahead
  input  logic                        hold,
  input  logic                        b1_valid,
  input  logic                        b1_replay,
  input  logic [LINE_BITS-1:0]        b1_line,
  input  logic [WORD_BITS-1:0]        b1_word,
  input  logic                        b2_valid,
  input  logic                        b2_replay,
  input  logic [LINE_BITS-1:0]        b2_line,
  input  logic [WORD_BITS-1:0]        b2_word,

  // B0
  output logic                        b0_valid,
  output logic                        b0_replay,
  output logic [LINE_BITS-1:0]        b0_line,
  output logic [WORD_BITS-1:0]        b0_word,
  output logic [VALUE_BITS-1:0]       b0_value,
  output logic                        b0_op,
  output logic [WAY_BITS-1:0]         b0_way,
  output logic [MSHR_BITS-1:0]        b0_mshr,
  output logic                        b0_advance,
  output logic                        skid_valid
);

  // Out of reset
  logic in_service;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_service <= 1'b0;
    end else begin
      in_service <= 1'b1;
    end
  end

  // Lines of B0 to B2
  logic b0_b1_same;
  logic b0_b2_same;
  logic b1_b2_same;

  assign b0_b1_same = (b0_line == b1_line);
  assign b0_b2_same = (b0_line == b2_line);
  assign b1_b2_same = (b1_line == b2_line);

  // B0 movement
  // The same-vertex wait is decided from the registers of B0 to B2 in the
  // cycle B0 would advance. This keeps the MSHR read behind rpl_mshr out of
  // the compare, at the cost of a deeper rpl_ready.
  logic conflict_b1;
  logic conflict_b2;
  logic b0_open;

  assign conflict_b1 = b1_valid & b0_b1_same & (b0_word == b1_word);
  assign conflict_b2 = b2_valid & b0_b2_same & (b0_word == b2_word);
  assign b0_advance = b0_valid & ~conflict_b1 & ~conflict_b2 & ~hold;
  assign b0_open = ~b0_valid | b0_advance;
  assign rpl_ready = in_service & b0_open;

  // Candidate crossbar update
  logic [ID_BITS-1:0]    skid_id;
  logic [VALUE_BITS-1:0] skid_value;
  logic                  skid_op;
  logic                  candidate_valid;
  logic [ID_BITS-1:0]    candidate_id;
  logic [VALUE_BITS-1:0] candidate_value;
  logic                  candidate_op;
  logic                  replay_take;
  logic                  admit;

  assign candidate_valid = skid_valid | (upd_valid & upd_ready);
  assign candidate_id = skid_valid ? skid_id : upd_id;
  assign candidate_value = skid_valid ? skid_value : upd_value;
  assign candidate_op = skid_valid ? skid_op : upd_op;
  assign candidate_set = candidate_id[WORD_BITS+SET_BITS-1:WORD_BITS];
  assign replay_take = rpl_valid & rpl_ready;

  // Entry for B0
  logic [LINE_BITS-1:0] candidate_line;
  logic [LINE_BITS-1:0] load_line;
  logic [WORD_BITS-1:0] load_word;
  logic                 load;

  assign candidate_line = candidate_id[ID_BITS-1:WORD_BITS];
  assign load_line = replay_take ? rpl_line : candidate_line;
  assign load_word = replay_take ? rpl_word : candidate_id[WORD_BITS-1:0];
  assign load = replay_take | admit;

  // Possible misses ahead
  logic       counted_b0;
  logic       counted_b1;
  logic       counted_b2;
  logic [2:0] possible_misses;

  assign counted_b0 = b0_valid & ~b0_replay;
  assign counted_b1 = b1_valid & ~b1_replay;
  assign counted_b2 = b2_valid & ~b2_replay;
  assign possible_misses = 3'(counted_b0) + 3'(counted_b1) + 3'(counted_b2) + 3'd1;

  // MSHRs
  logic mshr_ok;

  assign mshr_ok = (mshr_free >= MSHR_BITS'(possible_misses));

  // PUB slots
  // pend_free lags the pends of the last three cycles, each of which may have
  // taken two slots, so those are held back here as well.
  logic       pend_delay1;
  logic       pend_delay2;
  logic [2:0] recent_pends;
  logic [4:0] slots_needed;
  logic       slots_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_delay1 <= 1'b0;
      pend_delay2 <= 1'b0;
    end else begin
      pend_delay1 <= pend_valid;
      pend_delay2 <= pend_delay1;
    end
  end

  assign recent_pends = 3'(pend_valid) + 3'(pend_delay1) + 3'(pend_delay2);
  assign slots_needed = {1'b0, possible_misses, 1'b0} + {1'b0, recent_pends, 1'b0};
  assign slots_ok = (pend_free >= (PUB_SLOT_BITS+1)'(slots_needed));

  // Ways of the candidate's set
  // Count the distinct lines of the set among B0 to B2 and the candidate.
  logic [SET_BITS-1:0] b0_set;
  logic [SET_BITS-1:0] b1_set;
  logic [SET_BITS-1:0] b2_set;
  logic                new_line_b0;
  logic                new_line_b1;
  logic                new_line_b2;
  logic [WAYS-1:0]     pins;
  logic                pinned_one;
  logic                pinned_two;
  logic                pinned_three;
  logic                pinned_four;
  logic                new_one;
  logic                new_two;
  logic                new_three;
  logic                ways_ok;

  assign b0_set = b0_line[SET_BITS-1:0];
  assign b1_set = b1_line[SET_BITS-1:0];
  assign b2_set = b2_line[SET_BITS-1:0];

  assign new_line_b0 = counted_b0 & (b0_set == candidate_set) & (b0_line != candidate_line);
  assign new_line_b1 = counted_b1 & (b1_set == candidate_set) & (b1_line != candidate_line)
                     & ~(counted_b0 & b0_b1_same);
  assign new_line_b2 = counted_b2 & (b2_set == candidate_set) & (b2_line != candidate_line)
                     & ~(counted_b0 & b0_b2_same) & ~(counted_b1 & b1_b2_same);

  // The candidate fits while its line, the new lines and the pinned ways
  // number at most four. The pinned ways come late from upd_id through the
  // MSHR file, so the sum is tested as pairs of thresholds, not added up.
  assign pins = candidate_pinned;
  assign pinned_one = |pins;
  assign pinned_two = (pins[0] & pins[1]) | (pins[0] & pins[2]) | (pins[0] & pins[3])
                    | (pins[1] & pins[2]) | (pins[1] & pins[3]) | (pins[2] & pins[3]);
  assign pinned_three = (pins[0] & pins[1] & pins[2]) | (pins[0] & pins[1] & pins[3])
                      | (pins[0] & pins[2] & pins[3]) | (pins[1] & pins[2] & pins[3]);
  assign pinned_four = &pins;
  assign new_one = new_line_b0 | new_line_b1 | new_line_b2;
  assign new_two = (new_line_b0 & new_line_b1) | (new_line_b0 & new_line_b2) | (new_line_b1 & new_line_b2);
  assign new_three = new_line_b0 & new_line_b1 & new_line_b2;
  assign ways_ok = ~pinned_four & ~(pinned_three & new_one) & ~(pinned_two & new_two)
                 & ~(pinned_one & new_three);

  assign admit = candidate_valid & b0_open & ~replay_take & mshr_ok & slots_ok & ways_ok;

  // Skid register
  logic skid_take;
  logic skid_valid_next;

  // The skid register takes every update from the pins while it is empty.
  // Only skid_valid says whether it is kept, which keeps admission out of
  // the clock gate enables.
  assign skid_take = ~skid_valid & upd_valid & upd_ready;
  assign skid_valid_next = skid_valid ? ~admit : (skid_take & ~admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      upd_ready <= ~skid_valid_next;
    end
  end

  logic skid_clk;

  vce_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= upd_id;
    skid_value <= upd_value;
    skid_op <= upd_op;
  end

  // B0 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= load | (b0_valid & ~b0_advance);
    end
  end

  // B0 data
  // Loaded whenever B0 is open and something is offered, admitted or not.
  logic b0_clk;

  vce_clock_gate u_b0_gate (
    .clk         (clk),
    .enable      (b0_open & (replay_take | candidate_valid)),
    .test_enable (scan_en),
    .gated_clk   (b0_clk)
  );

  always_ff @(posedge b0_clk) begin
    b0_replay <= replay_take;
    b0_line <= load_line;
    b0_word <= load_word;
    b0_value <= replay_take ? rpl_value : candidate_value;
    b0_op <= replay_take ? rpl_op : candidate_op;
    b0_way <= rpl_way;
    b0_mshr <= rpl_mshr;
  end

endmodule
