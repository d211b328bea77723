// The sequencer moves lines in and out of the bank. Misses queue for their
// line request in allocation order, and one with a valid victim first has the
// victim read into the writeback buffer. The read takes the miss's own B3
// cycle when nothing stands in its way, and otherwise a bubble that the
// sequencer makes by holding B0 for a cycle. Fill beats are written in cycles
// without a pipeline write to their macros, and the flush walk and the release
// answer live here as well.
module vce_bank_seq
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Allocation in B2
  input  logic                         alloc,
  input  logic [MSHR_BITS-1:0]         alloc_index,
  input  logic [LINE_BITS-1:0]         alloc_line,
  input  logic                         alloc_victim,

  // Head of the request queue
  output logic [MSHR_BITS-1:0]         head_index,
  input  logic [LINE_BITS-1:0]         head_line,
  input  logic [WAY_BITS-1:0]          head_way,

  // Line requests
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [LINE_BITS-1:0]         miss_line,
  output logic [MSHR_BITS-1:0]         miss_mshr,

  // Pipeline state
  input  logic                         b4_valid,
  input  logic [SET_BITS-1:0]          b4_set,
  input  logic [WAY_BITS-1:0]          b4_way,
  input  logic                         b7_valid,
  input  logic                         b7_upper,
  input  logic                         pipe_full,
  input  logic                         pipe_empty,
  output logic                         hold,

  // Victim reads
  output logic                         tag_read,
  output logic [SET_BITS-1:0]          victim_set,
  output logic [WAY_BITS-1:0]          victim_way,
  input  logic [WAYS*TAG_BITS-1:0]     tags,
  output logic                         victim_read,
  input  logic [2*BEAT_BITS-1:0]       line_data,
  input  logic                         b3_victim,
  input  logic [SET_BITS-1:0]          b3_set,
  input  logic [TAG_BITS-1:0]          b3_victim_tag,
  output logic                         b3_victim_read,

  // Fill beats
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic [MSHR_BITS-1:0]         fill_mshr,
  input  logic                         fill_last,
  input  logic [LINE_BITS-1:0]         fill_line,
  input  logic [WAY_BITS-1:0]          fill_way,
  output logic                         fill_write,
  output logic                         tag_write,
  output logic [SET_BITS-1:0]          tag_write_set,
  output logic [WAY_BITS-1:0]          tag_write_way,
  output logic [TAG_BITS-1:0]          tag_write_tag,
  output logic                         valid_set_enable,
  output logic [SET_BITS-1:0]          valid_set_set,
  output logic [WAY_BITS-1:0]          valid_set_way,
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
  output logic                         flushing,
  output logic [SET_BITS-1:0]          flush_set,
  input  logic [WAYS-1:0]              flush_valid_row,
  output logic                         flush_clear,

  // Release
  input  logic [MSHR_DEPTH-1:0]        mshr_active,
  input  logic [MSHR_DEPTH-1:0]        joining,
  input  logic                         rpl_empty_valid,
  input  logic [MSHR_BITS-1:0]         rpl_empty_mshr,
  output logic                         rpl_release_valid,
  output logic [MSHR_BITS-1:0]         rpl_release_mshr,
  output logic                         rpl_release_ok,
  output logic                         release_enable,
  output logic [MSHR_BITS-1:0]         release_index
);

  // Request queue
  wire  [MSHR_DEPTH-1:0][MSHR_BITS-1:0] queue_mshr;
  wire  [MSHR_DEPTH-1:0]                queue_victim;
  logic [MSHR_BITS-1:0]                 queue_head;
  logic [MSHR_BITS-1:0]                 queue_tail;
  logic [MSHR_BITS-1:0]                 queue_count;
  logic                                 queue_empty;
  logic                                 head_victim;
  logic                                 victim_saved;
  logic                                 miss_open;
  logic                                 direct;
  logic                                 push;
  logic                                 pop;

  assign queue_empty = (queue_count == '0);
  assign head_index = queue_mshr[queue_head];
  assign head_victim = queue_victim[queue_head];
  assign miss_open = ~miss_valid | miss_ready;

  // A miss with an invalid victim goes straight to the miss register when
  // nothing is queued ahead of it, which gives the three-cycle path from B0.
  assign direct = alloc & ~alloc_victim & queue_empty & miss_open;
  assign push = alloc & ~direct;
  assign pop = ~queue_empty & (~head_victim | victim_saved | b3_victim_read) & miss_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == MSHR_BITS'(MSHR_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= (queue_head == MSHR_BITS'(MSHR_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + MSHR_BITS'(push) - MSHR_BITS'(pop);
    end
  end

  for (genvar k = 0; k < MSHR_DEPTH; k++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (queue_tail == k);

    vce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [MSHR_BITS-1:0] entry_mshr;
    logic                 entry_victim;

    always_ff @(posedge entry_clk) begin
      entry_mshr <= alloc_index;
      entry_victim <= alloc_victim;
    end

    assign queue_mshr[k] = entry_mshr;
    assign queue_victim[k] = entry_victim;
  end

  // Miss register
  logic miss_load;
  logic miss_clk;

  assign miss_load = direct | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= miss_load | (miss_valid & ~miss_ready);
    end
  end

  vce_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line <= direct ? alloc_line : head_line;
    miss_mshr <= direct ? alloc_index : head_index;
  end

  // Victim read in B3
  // A miss alone in the queue reads its victim in its own B3 cycle if the
  // writeback buffer is free, and its request is loaded at that read's edge.
  // The line shows on wb_valid an edge later, in the first cycle in which a
  // younger request of the victim's line can stand on miss_valid, so the
  // top's hold on that line still sees it.
  logic buffer_loading;

  assign b3_victim_read = b3_victim & (queue_count == MSHR_BITS'(1)) & ~wb_valid & ~buffer_loading;

  // Victim reader
  // Step 0 holds B0, so the tag macro is free at its end and B3 is empty in
  // step 3, when all eight data macros are read. Older hits to the victim
  // way have all written by then, provided none is in B4 at the start.
  logic [4:0]          step;
  logic                reader_busy;
  logic                walk_pending;
  logic                walk_way_valid;
  logic [WAY_BITS-1:0] flush_way;
  logic                head_pending;
  logic                start;
  logic                victim_clk;

  assign reader_busy = |step;
  assign head_pending = ~queue_empty & head_victim & ~victim_saved & ~b3_victim_read
                      & ~(b4_valid & (b4_set == head_line[SET_BITS-1:0]) & (b4_way == head_way));
  assign start = ~reader_busy & ~wb_valid & ~buffer_loading
               & ((flushing & walk_pending & walk_way_valid) | head_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      victim_saved <= 1'b0;
      buffer_loading <= 1'b0;
    end else begin
      step <= {step[3:0], start};
      buffer_loading <= b3_victim_read;
      if (pop) begin
        victim_saved <= 1'b0;
      end else if ((step[4] & ~flushing) | b3_victim_read) begin
        victim_saved <= 1'b1;
      end
    end
  end

  vce_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_set <= flushing ? flush_set : head_line[SET_BITS-1:0];
    victim_way <= flushing ? flush_way : head_way;
  end

  assign tag_read = step[0];
  assign victim_read = step[3];
  assign flush_clear = flushing & step[4];

  // B0 hold
  // A fill beat that waits while B1 to B7 are all busy asks for a bubble,
  // which reaches B8 seven cycles later.
  logic fill_waiting;

  assign fill_waiting = fill_valid & ~fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= start | (fill_waiting & pipe_full);
    end
  end

  // Writeback buffer
  logic                   line_clk;
  logic                   wb_line_clk;
  logic [2*BEAT_BITS-1:0] wb_buffer;
  logic [TAG_BITS-1:0]    victim_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
    end else if (step[4] | buffer_loading) begin
      wb_valid <= 1'b1;
      wb_last <= 1'b0;
    end else if (wb_valid & wb_ready) begin
      wb_valid <= ~wb_last;
      wb_last <= ~wb_last;
    end
  end

  assign victim_tag = tags[victim_way*TAG_BITS +: TAG_BITS];

  vce_clock_gate u_wb_line_gate (
    .clk         (clk),
    .enable      (step[1] | b3_victim_read),
    .test_enable (scan_en),
    .gated_clk   (wb_line_clk)
  );

  always_ff @(posedge wb_line_clk) begin
    wb_line <= step[1] ? {victim_tag, victim_set} : {b3_victim_tag, b3_set};
  end

  vce_clock_gate u_wb_buffer_gate (
    .clk         (clk),
    .enable      (step[4] | buffer_loading),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    wb_buffer <= line_data;
  end

  assign wb_data = wb_last ? wb_buffer[BEAT_BITS +: BEAT_BITS] : wb_buffer[BEAT_BITS-1:0];

  // Fill beats
  // fill_ready is worked out a cycle early from B7, which is B8 when the beat
  // is taken. A beat already waiting is known, so only its own macros count.
  logic fill_ready_next;

  always_comb begin
    if (fill_waiting) begin
      fill_ready_next = ~(b7_valid & (b7_upper == fill_last));
    end else begin
      fill_ready_next = ~b7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= fill_ready_next;
    end
  end

  assign fill_write = fill_valid & fill_ready;

  // Fill completion
  // The tag is written the cycle after the last beat, the valid bit the cycle
  // after that, and fill_done_valid follows. The valid bit must trail the tag
  // because an update that read the old tag at the tag write still sees its
  // valid bit in B1.
  logic                 tag_pending;
  logic                 valid_pending;
  logic                 tag_clk;
  logic                 valid_clk;
  logic                 done_clk;
  logic [LINE_BITS-1:0] tag_line;
  logic [MSHR_BITS-1:0] tag_mshr;
  logic [MSHR_BITS-1:0] valid_mshr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
      valid_pending <= 1'b0;
      fill_done_valid <= 1'b0;
    end else begin
      tag_pending <= fill_write & fill_last;
      valid_pending <= tag_pending;
      fill_done_valid <= valid_pending;
    end
  end

  vce_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (fill_write & fill_last),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_line <= fill_line;
    tag_write_way <= fill_way;
    tag_mshr <= fill_mshr;
  end

  assign tag_write = tag_pending;
  assign tag_write_set = tag_line[SET_BITS-1:0];
  assign tag_write_tag = tag_line[LINE_BITS-1:SET_BITS];

  vce_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (tag_pending),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_set_set <= tag_write_set;
    valid_set_way <= tag_write_way;
    valid_mshr <= tag_mshr;
  end

  assign valid_set_enable = valid_pending;

  vce_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (valid_pending),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    fill_done_mshr <= valid_mshr;
  end

  // Flush walk
  logic [SET_BITS+WAY_BITS:0] walk;

  assign walk_pending = ~walk[SET_BITS+WAY_BITS];
  assign flush_set = walk[WAY_BITS +: SET_BITS];
  assign flush_way = walk[WAY_BITS-1:0];
  assign walk_way_valid = flush_valid_row[flush_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_done <= 1'b0;
      walk <= '0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start) begin
        flushing <= 1'b1;
        walk <= '0;
      end else if (flushing) begin
        if (walk_pending & (~walk_way_valid | start)) begin
          walk <= walk + 1'b1;
        end
        if (~walk_pending & ~reader_busy & ~wb_valid) begin
          flushing <= 1'b0;
          flush_done <= 1'b1;
        end
      end
    end
  end

  assign flush_idle = pipe_empty & ~(|mshr_active) & ~wb_valid & ~reader_busy & ~flushing;

  // Release answer
  // The MSHR is kept while B0 holds a replay of it or B2 or B3 holds a pend of
  // it. The PUB signals empty one cycle after the last replay was taken at the
  // earliest, so an update ahead of that replay is in B1 only while the
  // replay is still in B0.
  logic release_clk;

  assign release_enable = rpl_empty_valid & ~joining[rpl_empty_mshr];
  assign release_index = rpl_empty_mshr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_release_valid <= 1'b0;
      rpl_release_ok <= 1'b0;
    end else begin
      rpl_release_valid <= rpl_empty_valid;
      rpl_release_ok <= release_enable;
    end
  end

  vce_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (rpl_empty_valid),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    rpl_release_mshr <= rpl_empty_mshr;
  end

endmodule
