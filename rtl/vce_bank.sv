// A bank caches 32 sets by 4 ways of 64-byte lines and reduces one update
// per cycle into them. An update reads its tags into B1, is decided in B2 as a
// hit, a pend on an active MSHR or a miss, reads its word in B3 and is reduced
// in B5 to B7, with results forwarded from B8 to B10 to later updates of the
// same vertex. Misses and pends leave B2 for the sequencer and the PUB, and
// replays come back through their own port as hits on the MSHR's way.
module vce_bank
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Crossbar updates
  input  logic                         upd_valid,
  output logic                         upd_ready,
  input  logic [ID_BITS-1:0]           upd_id,
  input  logic [VALUE_BITS-1:0]        upd_value,
  input  logic                         upd_op,

  // Replays from the pending-update buffer
  input  logic                         rpl_valid,
  output logic                         rpl_ready,
  input  logic [MSHR_BITS-1:0]         rpl_mshr,
  input  logic [WORD_BITS-1:0]         rpl_word,
  input  logic [VALUE_BITS-1:0]        rpl_value,
  input  logic                         rpl_op,
  input  logic                         rpl_empty_valid,
  input  logic [MSHR_BITS-1:0]         rpl_empty_mshr,
  output logic                         rpl_release_valid,
  output logic [MSHR_BITS-1:0]         rpl_release_mshr,
  output logic                         rpl_release_ok,

  // Pends to the pending-update buffer
  output logic                         pend_valid,
  output logic                         pend_first,
  output logic [MSHR_BITS-1:0]         pend_mshr,
  output logic [WORD_BITS-1:0]         pend_word,
  output logic [VALUE_BITS-1:0]        pend_value,
  output logic                         pend_op,
  input  logic [PUB_SLOT_BITS:0]       pend_free,

  // Line requests
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [LINE_BITS-1:0]         miss_line,
  output logic [MSHR_BITS-1:0]         miss_mshr,

  // Fill beats
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic [MSHR_BITS-1:0]         fill_mshr,
  input  logic                         fill_last,
  input  logic [BEAT_BITS-1:0]         fill_data,
  output logic                         fill_done_valid,
  output logic [MSHR_BITS-1:0]         fill_done_mshr,

  // Writeback beats
  output logic                         wb_valid,
  input  logic                         wb_ready,
  output logic [LINE_BITS-1:0]         wb_line,
  output logic                         wb_last,
  output logic [BEAT_BITS-1:0]         wb_data,

  // Flush
  input  logic                         flush_start,
  output logic                         flush_done,
  output logic                         flush_idle,

  // Statistics
  output logic                         stat_hit,

  // Scan
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out
);

  localparam int VERTEX_BITS = SET_BITS + WAY_BITS + WORD_BITS;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // LRU order, bit for ways i < j set when i was used after j
  function automatic int pair_bit(int i, int j);
    return (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
  endfunction

  function automatic logic [5:0] lru_touch(logic [5:0] row, logic [WAY_BITS-1:0] way);
    logic [5:0] touched;

    touched = row;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (way == WAY_BITS'(i)) begin
          touched[pair_bit(i, j)] = 1'b1;
        end
        if (way == WAY_BITS'(j)) begin
          touched[pair_bit(i, j)] = 1'b0;
        end
      end
    end
    return touched;
  endfunction

  function automatic logic [WAYS-1:0] lru_oldest(logic [5:0] row, logic [WAYS-1:0] eligible);
    logic [WAYS-1:0] oldest;

    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i && eligible[j] && !row[pair_bit(j, i)]) begin
          oldest[i] = 1'b0;
        end
        if (j > i && eligible[j] && row[pair_bit(i, j)]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    return oldest;
  endfunction

  function automatic logic [WAY_BITS-1:0] way_index(logic [WAYS-1:0] ways);
    logic [WAY_BITS-1:0] index;

    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (ways[w]) begin
        index = WAY_BITS'(w);
      end
    end
    return index;
  endfunction

  // Input stage and B0
  logic                  b0_valid;
  logic                  b0_replay;
  logic [LINE_BITS-1:0]  b0_line;
  logic [WORD_BITS-1:0]  b0_word;
  logic [VALUE_BITS-1:0] b0_value;
  logic                  b0_op;
  logic [WAY_BITS-1:0]   b0_way;
  logic [MSHR_BITS-1:0]  b0_mshr;
  logic                  b0_advance;
  logic                  skid_valid;
  logic                  hold;
  logic [LINE_BITS-1:0]  replay_line;
  logic [WAY_BITS-1:0]   replay_way;
  logic [MSHR_BITS-1:0]  mshr_free;
  logic [SET_BITS-1:0]   candidate_set;
  logic [WAYS-1:0]       candidate_pinned;

  logic                  b1_valid;
  logic                  b1_replay;
  logic [LINE_BITS-1:0]  b1_line;
  logic [WORD_BITS-1:0]  b1_word;
  logic [VALUE_BITS-1:0] b1_value;
  logic                  b1_op;
  logic [WAY_BITS-1:0]   b1_way;

  logic                  b2_valid;
  logic                  b2_replay;
  logic [LINE_BITS-1:0]  b2_line;
  logic [WORD_BITS-1:0]  b2_word;
  logic [VALUE_BITS-1:0] b2_value;
  logic                  b2_op;
  logic [WAY_BITS-1:0]   b2_way;

  vce_bank_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_id           (upd_id),
    .upd_value        (upd_value),
    .upd_op           (upd_op),
    .rpl_valid        (rpl_valid),
    .rpl_ready        (rpl_ready),
    .rpl_mshr         (rpl_mshr),
    .rpl_word         (rpl_word),
    .rpl_value        (rpl_value),
    .rpl_op           (rpl_op),
    .rpl_line         (replay_line),
    .rpl_way          (replay_way),
    .mshr_free        (mshr_free),
    .candidate_set    (candidate_set),
    .candidate_pinned (candidate_pinned),
    .pend_free        (pend_free),
    .pend_valid       (pend_valid),
    .hold             (hold),
    .b1_valid         (b1_valid),
    .b1_replay        (b1_replay),
    .b1_line          (b1_line),
    .b1_word          (b1_word),
    .b2_valid         (b2_valid),
    .b2_replay        (b2_replay),
    .b2_line          (b2_line),
    .b2_word          (b2_word),
    .b0_valid         (b0_valid),
    .b0_replay        (b0_replay),
    .b0_line          (b0_line),
    .b0_word          (b0_word),
    .b0_value         (b0_value),
    .b0_op            (b0_op),
    .b0_way           (b0_way),
    .b0_mshr          (b0_mshr),
    .b0_advance       (b0_advance),
    .skid_valid       (skid_valid)
  );

  // B1 registers
  logic b1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_advance;
    end
  end

  vce_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (b0_advance),
    .test_enable (scan_en),
    .gated_clk   (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_replay <= b0_replay;
    b1_line <= b0_line;
    b1_word <= b0_word;
    b1_value <= b0_value;
    b1_op <= b0_op;
    b1_way <= b0_way;
  end

  // Tag array
  logic                      sequencer_tag_read;
  logic [SET_BITS-1:0]       victim_set;
  logic [WAY_BITS-1:0]       victim_read_way;
  logic [WAYS-1:0]           tag_match;
  logic [WAYS*TAG_BITS-1:0]  tags;
  logic                      tag_write;
  logic [SET_BITS-1:0]       tag_write_set;
  logic [WAY_BITS-1:0]       tag_write_way;
  logic [TAG_BITS-1:0]       tag_write_tag;
  logic                      flushing;
  logic [SET_BITS-1:0]       flush_set;
  logic [WAYS-1:0]           valid_row;
  logic [5:0]                lru_row;
  logic                      valid_set_enable;
  logic [SET_BITS-1:0]       valid_set_set;
  logic [WAY_BITS-1:0]       valid_set_way;
  logic                      flush_clear;
  logic                      lru_write;
  logic [5:0]                lru_write_row;
  logic                      b2_miss;
  logic [WAY_BITS-1:0]       victim_way;

  vce_tag_array u_tags (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_enable        (b0_advance | sequencer_tag_read),
    .read_set           (sequencer_tag_read ? victim_set : b0_line[SET_BITS-1:0]),
    .compare_tag        (b1_line[LINE_BITS-1:SET_BITS]),
    .tag_match          (tag_match),
    .tags               (tags),
    .write_enable       (tag_write),
    .write_set          (tag_write_set),
    .write_way          (tag_write_way),
    .write_tag          (tag_write_tag),
    .state_set          (flushing ? flush_set : b1_line[SET_BITS-1:0]),
    .valid_row          (valid_row),
    .lru_row            (lru_row),
    .valid_set_enable   (valid_set_enable),
    .valid_set_set      (valid_set_set),
    .valid_set_way      (valid_set_way),
    .valid_clear_enable (b2_miss | flush_clear),
    .valid_clear_set    (flushing ? victim_set : b2_line[SET_BITS-1:0]),
    .valid_clear_way    (flushing ? victim_read_way : victim_way),
    .lru_write          (lru_write),
    .lru_write_set      (b2_line[SET_BITS-1:0]),
    .lru_write_row      (lru_write_row)
  );

  // MSHR file
  logic [MSHR_BITS-1:0]    free_index;
  logic                    release_enable;
  logic [MSHR_BITS-1:0]    release_index;
  logic [MSHR_DEPTH-1:0]   mshr_active;
  logic [MSHR_DEPTH-1:0]   lookup_match;
  logic [WAYS-1:0]         lookup_pinned;
  logic [LINE_BITS-1:0]    fill_line;
  logic [WAY_BITS-1:0]     fill_way;
  logic [MSHR_BITS-1:0]    head_index;
  logic [LINE_BITS-1:0]    head_line;
  logic [WAY_BITS-1:0]     head_way;

  vce_mshr_file u_mshr (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .alloc            (b2_miss),
    .alloc_line       (b2_line),
    .alloc_way        (victim_way),
    .free_index       (free_index),
    .free_count       (mshr_free),
    .release_enable   (release_enable),
    .release_index    (release_index),
    .active           (mshr_active),
    .lookup_line      (b1_line),
    .lookup_match     (lookup_match),
    .lookup_pinned    (lookup_pinned),
    .candidate_set    (candidate_set),
    .candidate_pinned (candidate_pinned),
    .replay_index     (rpl_mshr),
    .replay_line      (replay_line),
    .replay_way       (replay_way),
    .fill_index       (fill_mshr),
    .fill_line        (fill_line),
    .fill_way         (fill_way),
    .head_index       (head_index),
    .head_line        (head_line),
    .head_way         (head_way)
  );

  // Compares against the update ahead
  // The update now in B2 will be in B3 when this one is decided.
  logic b1_same_line;
  logic b1_same_set;

  assign b1_same_line = (b1_line == b2_line);
  assign b1_same_set = (b1_line[SET_BITS-1:0] == b2_line[SET_BITS-1:0]);

  // B2 registers
  logic                  b2_clk;
  logic [WAYS-1:0]       b2_tag_match;
  logic [WAYS-1:0]       b2_valid_row;
  logic [5:0]            b2_lru;
  logic [MSHR_DEPTH-1:0] b2_lookup_match;
  logic [WAYS-1:0]       b2_pinned;
  logic                  b2_same_line;
  logic                  b2_same_set;
  logic [WAYS*TAG_BITS-1:0] b2_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  vce_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_replay <= b1_replay;
    b2_line <= b1_line;
    b2_word <= b1_word;
    b2_value <= b1_value;
    b2_op <= b1_op;
    b2_way <= b1_way;
    b2_tag_match <= tag_match;
    b2_valid_row <= valid_row;
    b2_lru <= lru_row;
    b2_lookup_match <= lookup_match;
    b2_pinned <= lookup_pinned;
    b2_same_line <= b1_same_line;
    b2_same_set <= b1_same_set;
    b2_tags <= tags;
  end

  // B3 state seen by the decision
  logic                  b3_hit;
  logic                  b3_alloc;
  logic                  b3_touch;
  logic [SET_BITS-1:0]   b3_set;
  logic [WAY_BITS-1:0]   b3_way;
  logic [MSHR_BITS-1:0]  b3_mshr;

  // B2 decision
  // B3 allocated its MSHR and invalidated its victim after this update read
  // its tags, valid bits, LRU row and MSHR lookup, so those are patched here.
  logic [WAYS-1:0]       evicting;
  logic [MSHR_DEPTH-1:0] live_match;
  logic                  joins_older;
  logic                  joins_ahead;
  logic [WAYS-1:0]       hit_ways;
  logic                  b2_update;
  logic                  b2_pend;
  logic                  b2_hit;
  logic [WAY_BITS-1:0]   hit_way;
  logic [5:0]            lru_now;
  logic [WAY_BITS-1:0]   touch_way;
  logic                  victim_valid;
  logic [MSHR_BITS-1:0]  join_index;

  assign evicting = (b2_same_set & b3_alloc) ? WAYS'(1) << b3_way : '0;
  assign live_match = b2_lookup_match & mshr_active;
  assign joins_older = |live_match;
  assign joins_ahead = b2_same_line & b3_alloc;
  assign hit_ways = b2_tag_match & b2_valid_row & ~evicting;

  assign b2_update = b2_valid & ~b2_replay;
  assign b2_pend = b2_update & (joins_older | joins_ahead);
  assign b2_hit = b2_update & ~joins_older & ~joins_ahead & (|hit_ways);
  assign b2_miss = b2_update & ~joins_older & ~joins_ahead & ~(|hit_ways);
  assign hit_way = b2_replay ? b2_way : way_index(hit_ways);

  // Every allocation makes its way the newest, so a way that is invalid and
  // has no MSHR is always older than every valid one. The oldest way without
  // an MSHR is therefore an invalid one whenever the set has one. The way that
  // B3 has just allocated is newest here too, and admission leaves this update
  // another way, so it is never chosen although b2_pinned lacks it.
  assign lru_now = (b2_same_set & b3_touch) ? lru_touch(b2_lru, b3_way) : b2_lru;
  assign victim_way = way_index(lru_oldest(lru_now, ~b2_pinned));
  assign victim_valid = b2_valid_row[victim_way];
  assign touch_way = b2_miss ? victim_way : hit_way;
  assign lru_write = b2_valid & ~b2_pend;
  assign lru_write_row = lru_touch(lru_now, touch_way);

  always_comb begin
    join_index = b3_mshr;
    for (int k = 0; k < MSHR_DEPTH; k++) begin
      if (live_match[k]) begin
        join_index = MSHR_BITS'(k);
      end
    end
  end

  // B3 registers
  logic                  b3_clk;
  logic                  b3_pend;
  logic                  b3_counted_hit;
  logic [WORD_BITS-1:0]  b3_word;
  logic [VALUE_BITS-1:0] b3_value;
  logic                  b3_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_hit <= 1'b0;
      b3_pend <= 1'b0;
      b3_alloc <= 1'b0;
      b3_counted_hit <= 1'b0;
    end else begin
      b3_hit <= b2_hit | (b2_valid & b2_replay);
      b3_pend <= b2_pend | b2_miss;
      b3_alloc <= b2_miss;
      b3_counted_hit <= b2_hit;
    end
  end

  assign b3_touch = b3_hit | b3_alloc;

  vce_clock_gate u_b3_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_mshr <= b2_miss ? free_index : join_index;
    b3_set <= b2_line[SET_BITS-1:0];
    b3_way <= touch_way;
    b3_word <= b2_word;
    b3_value <= b2_value;
    b3_op <= b2_op;
  end

  // Pends and statistics
  assign pend_valid = b3_pend;
  assign pend_first = b3_alloc;
  assign pend_mshr = b3_mshr;
  assign pend_word = b3_word;
  assign pend_value = b3_value;
  assign pend_op = b3_op;
  assign stat_hit = b3_counted_hit;

  // B4 registers
  logic                  b4_valid;
  logic                  b4_clk;
  logic [SET_BITS-1:0]   b4_set;
  logic [WAY_BITS-1:0]   b4_way;
  logic [WORD_BITS-1:0]  b4_word;
  logic [VALUE_BITS-1:0] b4_value;
  logic                  b4_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_hit;
    end
  end

  vce_clock_gate u_b4_gate (
    .clk         (clk),
    .enable      (b3_hit),
    .test_enable (scan_en),
    .gated_clk   (b4_clk)
  );

  always_ff @(posedge b4_clk) begin
    b4_set <= b3_set;
    b4_way <= b3_way;
    b4_word <= b3_word;
    b4_value <= b3_value;
    b4_op <= b3_op;
  end

  // Data array
  logic                       victim_read;
  logic [2*BEAT_BITS-1:0]     line_data;
  logic [VALUE_BITS-1:0]      b4_data;
  logic                       b8_valid;
  logic [VERTEX_BITS-1:0]     b8_vertex;
  logic [VALUE_BITS-1:0]      b8_result;
  logic                       fill_write;
  logic                       b3_victim_read;

  vce_data_array u_data (
    .clk           (clk),
    .read_enable   (b3_hit),
    .read_set      (b3_set),
    .read_way      (b3_way),
    .read_word     (b3_word),
    .select_word   (b4_word),
    .selected_data (b4_data),
    .line_read     (b3_victim_read),
    .victim_read   (victim_read),
    .victim_set    (victim_set),
    .victim_way    (victim_read_way),
    .line_data     (line_data),
    .write_enable  (b8_valid),
    .write_set     (b8_vertex[VERTEX_BITS-1 -: SET_BITS]),
    .write_way     (b8_vertex[WORD_BITS +: WAY_BITS]),
    .write_word    (b8_vertex[WORD_BITS-1:0]),
    .write_data    (b8_result),
    .fill_write    (fill_write),
    .fill_last     (fill_last),
    .fill_set      (fill_line[SET_BITS-1:0]),
    .fill_way      (fill_way),
    .fill_data     (fill_data)
  );

  // B5 registers
  logic                   b5_valid;
  logic                   b5_clk;
  logic [VERTEX_BITS-1:0] b5_vertex;
  logic [VALUE_BITS-1:0]  b5_value;
  logic                   b5_op;
  logic [VALUE_BITS-1:0]  b5_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b5_valid <= 1'b0;
    end else begin
      b5_valid <= b4_valid;
    end
  end

  vce_clock_gate u_b5_gate (
    .clk         (clk),
    .enable      (b4_valid),
    .test_enable (scan_en),
    .gated_clk   (b5_clk)
  );

  always_ff @(posedge b5_clk) begin
    b5_vertex <= {b4_set, b4_way, b4_word};
    b5_value <= b4_value;
    b5_op <= b4_op;
  end

  // Reduce, B5 to B7
  logic                  result_valid;
  logic [VALUE_BITS-1:0] result;

  vce_fp_reduce u_reduce (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (b5_valid),
    .in_op      (b5_op),
    .in_old     (b5_old),
    .in_value   (b5_value),
    .out_valid  (result_valid),
    .out_result (result)
  );

  // Vertex of B6 and B7
  logic                   b6_valid;
  logic                   b7_valid;
  logic                   b6_clk;
  logic                   b7_clk;
  logic [VERTEX_BITS-1:0] b6_vertex;
  logic [VERTEX_BITS-1:0] b7_vertex;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b6_valid <= 1'b0;
      b7_valid <= 1'b0;
    end else begin
      b6_valid <= b5_valid;
      b7_valid <= b6_valid;
    end
  end

  vce_clock_gate u_b6_gate (
    .clk         (clk),
    .enable      (b5_valid),
    .test_enable (scan_en),
    .gated_clk   (b6_clk)
  );

  vce_clock_gate u_b7_gate (
    .clk         (clk),
    .enable      (b6_valid),
    .test_enable (scan_en),
    .gated_clk   (b7_clk)
  );

  always_ff @(posedge b6_clk) begin
    b6_vertex <= b5_vertex;
  end

  always_ff @(posedge b7_clk) begin
    b7_vertex <= b6_vertex;
  end

  // Victim of a miss, for a read in its B3 cycle
  // A miss leaves the data macros unused in B3, so its victim is read there.
  // Older updates now in B3 to B7 will be in B4 to B8 at that read and not
  // yet written, so a victim way that one of them writes is left to the
  // sequencer.
  logic [WAYS-1:0]     ways_written;
  logic                b3_victim;
  logic [TAG_BITS-1:0] b3_victim_tag;

  always_comb begin
    ways_written = '0;
    if (b3_hit & (b3_set == b2_line[SET_BITS-1:0])) begin
      ways_written[b3_way] = 1'b1;
    end
    if (b4_valid & (b4_set == b2_line[SET_BITS-1:0])) begin
      ways_written[b4_way] = 1'b1;
    end
    if (b5_valid & (b5_vertex[VERTEX_BITS-1 -: SET_BITS] == b2_line[SET_BITS-1:0])) begin
      ways_written[b5_vertex[WORD_BITS +: WAY_BITS]] = 1'b1;
    end
    if (b6_valid & (b6_vertex[VERTEX_BITS-1 -: SET_BITS] == b2_line[SET_BITS-1:0])) begin
      ways_written[b6_vertex[WORD_BITS +: WAY_BITS]] = 1'b1;
    end
    if (b7_valid & (b7_vertex[VERTEX_BITS-1 -: SET_BITS] == b2_line[SET_BITS-1:0])) begin
      ways_written[b7_vertex[WORD_BITS +: WAY_BITS]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_victim <= 1'b0;
    end else begin
      b3_victim <= b2_miss & victim_valid & ~ways_written[victim_way];
    end
  end

  always_ff @(posedge b3_clk) begin
    b3_victim_tag <= b2_tags[victim_way*TAG_BITS +: TAG_BITS];
  end

  // Forwarding, B8 to B10
  vce_forward u_forward (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .b4_valid     (b4_valid),
    .b4_vertex    ({b4_set, b4_way, b4_word}),
    .b4_data      (b4_data),
    .b7_valid     (b7_valid),
    .b7_vertex    (b7_vertex),
    .result_valid (result_valid),
    .result       (result),
    .b5_old       (b5_old),
    .b8_valid     (b8_valid),
    .b8_vertex    (b8_vertex),
    .b8_result    (b8_result)
  );

  // Updates joining a chain
  // The PUB can signal empty while the last replay is still in B0, with an
  // update of the line ahead of it in B1. A replay in B0 keeps the chain, so
  // that update becomes a pend instead of a hit ahead of the replay. Any other
  // update in B1 sees a release of this cycle through mshr_active and hits.
  logic [MSHR_DEPTH-1:0] joining;

  always_comb begin
    joining = '0;
    if (b0_valid & b0_replay) begin
      joining[b0_mshr] = 1'b1;
    end
    if (b2_pend) begin
      joining[join_index] = 1'b1;
    end
    if (b3_pend) begin
      joining[b3_mshr] = 1'b1;
    end
  end

  // Sequencer
  logic pipe_full;
  logic pipe_empty;

  assign pipe_full = b1_valid & b2_valid & b3_hit & b4_valid & b5_valid & b6_valid & b7_valid;
  assign pipe_empty = ~skid_valid & ~b0_valid & ~b1_valid & ~b2_valid & ~b3_hit & ~b3_pend
                    & ~b4_valid & ~b5_valid & ~b6_valid & ~b7_valid & ~b8_valid;

  vce_bank_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc             (b2_miss),
    .alloc_index       (free_index),
    .alloc_line        (b2_line),
    .alloc_victim      (victim_valid),
    .head_index        (head_index),
    .head_line         (head_line),
    .head_way          (head_way),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_line         (miss_line),
    .miss_mshr         (miss_mshr),
    .b4_valid          (b4_valid),
    .b4_set            (b4_set),
    .b4_way            (b4_way),
    .b7_valid          (b7_valid),
    .b7_upper          (b7_vertex[WORD_BITS-1]),
    .pipe_full         (pipe_full),
    .pipe_empty        (pipe_empty),
    .hold              (hold),
    .tag_read          (sequencer_tag_read),
    .victim_set        (victim_set),
    .victim_way        (victim_read_way),
    .tags              (tags),
    .victim_read       (victim_read),
    .line_data         (line_data),
    .b3_victim         (b3_victim),
    .b3_set            (b3_set),
    .b3_victim_tag     (b3_victim_tag),
    .b3_victim_read    (b3_victim_read),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_mshr         (fill_mshr),
    .fill_last         (fill_last),
    .fill_line         (fill_line),
    .fill_way          (fill_way),
    .fill_write        (fill_write),
    .tag_write         (tag_write),
    .tag_write_set     (tag_write_set),
    .tag_write_way     (tag_write_way),
    .tag_write_tag     (tag_write_tag),
    .valid_set_enable  (valid_set_enable),
    .valid_set_set     (valid_set_set),
    .valid_set_way     (valid_set_way),
    .fill_done_valid   (fill_done_valid),
    .fill_done_mshr    (fill_done_mshr),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_line           (wb_line),
    .wb_last           (wb_last),
    .wb_data           (wb_data),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .flush_idle        (flush_idle),
    .flushing          (flushing),
    .flush_set         (flush_set),
    .flush_valid_row   (valid_row),
    .flush_clear       (flush_clear),
    .mshr_active       (mshr_active),
    .joining           (joining),
    .rpl_empty_valid   (rpl_empty_valid),
    .rpl_empty_mshr    (rpl_empty_mshr),
    .rpl_release_valid (rpl_release_valid),
    .rpl_release_mshr  (rpl_release_mshr),
    .rpl_release_ok    (rpl_release_ok),
    .release_enable    (release_enable),
    .release_index     (release_index)
  );

endmodule
