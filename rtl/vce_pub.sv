// Pending-update buffer of one bank. Pends are chained per MSHR in one 128x64 macro,
// each chain ending in a reserved empty slot, so an append is a single write of the
// update and a newly reserved next pointer. After fill_done the chain is replayed one
// entry per cycle, the next pointer coming from the macro's read data, and when nothing
// of the chain is left we signal empty and let the bank decide whether to release.
module vce_pub
  import vce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pends from the bank
  input  logic                    pend_valid,
  input  logic                    pend_first,
  input  logic [MSHR_BITS-1:0]    pend_mshr,
  input  logic [WORD_BITS-1:0]    pend_word,
  input  logic [VALUE_BITS-1:0]   pend_value,
  input  logic                    pend_op,
  output logic [PUB_SLOT_BITS:0]  pend_free,

  // Fill completion from the bank
  input  logic                    fill_done_valid,
  input  logic [MSHR_BITS-1:0]    fill_done_mshr,

  // Replays to the bank
  output logic                    rpl_valid,
  input  logic                    rpl_ready,
  output logic [MSHR_BITS-1:0]    rpl_mshr,
  output logic [WORD_BITS-1:0]    rpl_word,
  output logic [VALUE_BITS-1:0]   rpl_value,
  output logic                    rpl_op,

  // Release handshake
  output logic                    rpl_empty_valid,
  output logic [MSHR_BITS-1:0]    rpl_empty_mshr,
  input  logic                    rpl_release_valid,
  input  logic [MSHR_BITS-1:0]    rpl_release_mshr,
  input  logic                    rpl_release_ok,

  // No chain held
  output logic                    empty
);

  localparam int SLOT_BITS = PUB_SLOT_BITS;
  localparam int ENTRY_BITS = SLOT_BITS + WORD_BITS + VALUE_BITS + 1;
  localparam int INDEX_BITS = $clog2(MSHR_DEPTH);

  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_WAITING,
    CHAIN_REPLAYING,
    CHAIN_ASKED
  } chain_state_t;

  // Append register
  logic                          append_valid;
  logic                          append_first;
  logic [MSHR_BITS-1:0]          append_mshr;
  logic [WORD_BITS-1:0]          append_word;
  logic [VALUE_BITS-1:0]         append_value;
  logic                          append_op;
  logic                          append_clk;

  // Free slots
  logic [PUB_SLOTS-1:0]          free_map;
  logic [SLOT_BITS-1:0]          low_slot;
  logic [SLOT_BITS-1:0]          high_slot;
  logic [SLOT_BITS-1:0]          entry_slot;
  logic [SLOT_BITS-1:0]          reserved_slot;
  logic [SLOT_BITS-1:0]          release_slot;
  logic                          release_free;

  // Chains
  chain_state_t                  state [MSHR_DEPTH];
  logic [SLOT_BITS-1:0]          head [MSHR_DEPTH];
  logic [SLOT_BITS-1:0]          tail [MSHR_DEPTH];
  logic [MSHR_DEPTH-1:0]         head_write;
  logic [MSHR_DEPTH-1:0]         tail_write;
  logic [MSHR_DEPTH-1:0]         head_clk;
  logic [MSHR_DEPTH-1:0]         tail_clk;
  logic [MSHR_DEPTH-1:0]         queued;
  logic [MSHR_DEPTH-1:0]         requeue;
  logic [MSHR_DEPTH-1:0]         requeue_set;
  logic [MSHR_DEPTH-1:0]         closing;
  logic [MSHR_DEPTH-1:0]         ask_ready;
  logic [MSHR_DEPTH-1:0]         in_service;
  logic [MSHR_DEPTH-1:0]         appended;
  logic [MSHR_DEPTH-1:0]         answered;
  logic [MSHR_DEPTH-1:0]         chain_held;

  // Replay queue, in fill order
  logic [MSHR_BITS-1:0]          queue [MSHR_DEPTH];
  logic [MSHR_DEPTH-1:0]         queue_clk;
  logic [INDEX_BITS-1:0]         queue_write;
  logic [INDEX_BITS-1:0]         queue_read;
  logic                          queue_push;
  logic                          queue_pop;

  // Replay engine
  logic                          current_valid;
  logic [MSHR_BITS-1:0]          current_mshr;
  logic                          current_clk;
  logic                          chained;
  logic [SLOT_BITS-1:0]          read_slot;
  logic                          unread;
  logic                          leave;
  logic                          issue;
  logic                          fetched_valid;
  logic [MSHR_BITS-1:0]          fetched_mshr;
  logic [SLOT_BITS-1:0]          fetched_slot;
  logic                          fetched_clk;
  logic                          fetched_move;
  logic [SLOT_BITS-1:0]          out_slot;
  logic                          out_clk;
  logic                          replay_taken;
  logic                          pick_valid;
  logic                          pick_requeue;
  logic [MSHR_BITS-1:0]          pick_mshr;
  logic                          load_current;
  logic                          ask_valid;
  logic [MSHR_BITS-1:0]          ask_mshr;
  logic                          empty_clk;
  logic [63:0]                   read_data;
  logic [63:0]                   write_data;

  // Free count
  logic [PUB_SLOT_BITS:0]        free_count;

  // Append register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= pend_valid;
    end
  end

  vce_clock_gate u_append_gate (
    .clk         (clk),
    .enable      (pend_valid),
    .test_enable (scan_en),
    .gated_clk   (append_clk)
  );

  always_ff @(posedge append_clk) begin
    append_first <= pend_first;
    append_mshr <= pend_mshr;
    append_word <= pend_word;
    append_value <= pend_value;
    append_op <= pend_op;
  end

  // Lowest and highest free slots
  always_comb begin
    low_slot = '0;
    high_slot = '0;
    for (int slot = PUB_SLOTS - 1; slot >= 0; slot--) begin
      if (free_map[slot]) begin
        low_slot = SLOT_BITS'(slot);
      end
    end
    for (int slot = 0; slot < PUB_SLOTS; slot++) begin
      if (free_map[slot]) begin
        high_slot = SLOT_BITS'(slot);
      end
    end
  end

  // A first pend writes its entry into the lowest free slot and reserves the highest.
  // Every other pend fills the chain's reserved tail and reserves the lowest free slot.
  assign entry_slot = append_first ? low_slot : tail[append_mshr[INDEX_BITS-1:0]];
  assign reserved_slot = append_first ? high_slot : low_slot;
  assign write_data = {(64 - ENTRY_BITS)'(0), reserved_slot, append_word, append_value, append_op};

  // Chain macro
  vce_ram_128x64 u_chain_ram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_slot),
    .read_data     (read_data),
    .write_enable  (append_valid),
    .write_address (entry_slot),
    .write_data    (write_data),
    .write_mask    ({(64 - ENTRY_BITS)'(0), {ENTRY_BITS{1'b1}}})
  );

  // Free map
  assign release_slot = tail[rpl_release_mshr[INDEX_BITS-1:0]];
  assign release_free = rpl_release_valid & rpl_release_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= (PUB_SLOT_BITS+1)'(PUB_SLOTS);
    end else begin
      if (append_valid) begin
        free_map[low_slot] <= 1'b0;
      end
      if (append_valid && append_first) begin
        free_map[high_slot] <= 1'b0;
      end
      if (replay_taken) begin
        free_map[out_slot] <= 1'b1;
      end
      if (release_free) begin
        free_map[release_slot] <= 1'b1;
      end
      free_count <= free_count
                  + (PUB_SLOT_BITS+1)'(replay_taken)
                  + (PUB_SLOT_BITS+1)'(release_free)
                  - (PUB_SLOT_BITS+1)'(append_valid)
                  - (PUB_SLOT_BITS+1)'(append_valid & append_first);
    end
  end

  assign pend_free = free_count;

  // Replay engine
  assign read_slot = chained ? read_data[ENTRY_BITS-1 -: SLOT_BITS] : head[current_mshr[INDEX_BITS-1:0]];
  assign unread = current_valid & (read_slot != tail[current_mshr[INDEX_BITS-1:0]]);
  assign replay_taken = rpl_valid & rpl_ready;
  assign fetched_move = fetched_valid & (~rpl_valid | replay_taken);
  assign issue = unread & (~fetched_valid | fetched_move);

  // Leave a drained chain, except in the cycle its next entry is being appended
  assign leave = current_valid & ~unread
               & ~(append_valid & ~append_first & (append_mshr == current_mshr));

  // Requeued chains were filled before anything still in the queue, so they go first
  always_comb begin
    pick_requeue = |requeue;
    pick_mshr = queue[queue_read];
    for (int mshr = MSHR_DEPTH - 1; mshr >= 0; mshr--) begin
      if (requeue[mshr]) begin
        pick_mshr = MSHR_BITS'(mshr);
      end
    end
  end

  assign pick_valid = pick_requeue | (queued != '0);
  assign load_current = pick_valid & (~current_valid | leave);
  assign queue_pop = load_current & ~pick_requeue;
  assign queue_push = fill_done_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      chained <= 1'b0;
      fetched_valid <= 1'b0;
      rpl_valid <= 1'b0;
    end else begin
      if (load_current) begin
        current_valid <= 1'b1;
        chained <= 1'b0;
      end else if (leave) begin
        current_valid <= 1'b0;
        chained <= 1'b0;
      end else if (issue) begin
        chained <= 1'b1;
      end
      if (issue) begin
        fetched_valid <= 1'b1;
      end else if (fetched_move) begin
        fetched_valid <= 1'b0;
      end
      if (fetched_move) begin
        rpl_valid <= 1'b1;
      end else if (replay_taken) begin
        rpl_valid <= 1'b0;
      end
    end
  end

  vce_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_mshr <= pick_mshr;
  end

  vce_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_mshr <= current_mshr;
    fetched_slot <= read_slot;
  end

  // Replay output register
  vce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fetched_move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rpl_mshr <= fetched_mshr;
    out_slot <= fetched_slot;
    rpl_word <= read_data[WORD_BITS+VALUE_BITS -: WORD_BITS];
    rpl_value <= read_data[VALUE_BITS:1];
    rpl_op <= read_data[0];
  end

  // Replay queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == INDEX_BITS'(MSHR_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == INDEX_BITS'(MSHR_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < MSHR_DEPTH; entry++) begin : g_queue
    logic [MSHR_BITS-1:0] stored;

    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      stored <= fill_done_mshr;
    end

    assign queue[entry] = stored;
  end

  // Per-chain events
  for (genvar mshr = 0; mshr < MSHR_DEPTH; mshr++) begin : g_chain
    assign appended[mshr] = append_valid & ~append_first & (append_mshr == MSHR_BITS'(mshr));
    assign answered[mshr] = rpl_release_valid & (rpl_release_mshr == MSHR_BITS'(mshr));
    assign in_service[mshr] = queued[mshr] | requeue[mshr]
                            | (current_valid & (current_mshr == MSHR_BITS'(mshr)));

    // A pend that lands after the chain was left sends it back for replay. During an
    // outstanding empty this is safe, because such a pend makes the bank refuse.
    assign requeue_set[mshr] = appended[mshr] & ~in_service[mshr]
                             & ((state[mshr] == CHAIN_REPLAYING) | (state[mshr] == CHAIN_ASKED));

    // Empty needs the last replay taken two cycles before, and every pend presented
    // up to the cycle before appended, so the pend inputs of this cycle count too
    assign ask_ready[mshr] = closing[mshr] & (state[mshr] == CHAIN_REPLAYING)
                           & ~(rpl_valid & (rpl_mshr == MSHR_BITS'(mshr)))
                           & ~(fetched_valid & (fetched_mshr == MSHR_BITS'(mshr)))
                           & ~(append_valid & (append_mshr == MSHR_BITS'(mshr)))
                           & ~(pend_valid & (pend_mshr == MSHR_BITS'(mshr)));

    assign head_write[mshr] = (append_valid & append_first & (append_mshr == MSHR_BITS'(mshr)))
                            | (leave & (current_mshr == MSHR_BITS'(mshr)));
    assign tail_write[mshr] = append_valid & (append_mshr == MSHR_BITS'(mshr));
    assign chain_held[mshr] = (state[mshr] != CHAIN_IDLE);

    vce_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write[mshr]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[mshr])
    );

    vce_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_write[mshr]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk[mshr])
    );

    // On leaving, the next slot to read is the reserved tail, where a late pend lands
    logic [SLOT_BITS-1:0] head_slot;
    logic [SLOT_BITS-1:0] tail_slot;
    chain_state_t         chain_state;
    logic                 in_queue;
    logic                 requeued;
    logic                 drained;

    always_ff @(posedge head_clk[mshr]) begin
      if (append_valid && append_first && append_mshr == MSHR_BITS'(mshr)) begin
        head_slot <= low_slot;
      end else begin
        head_slot <= read_slot;
      end
    end

    always_ff @(posedge tail_clk[mshr]) begin
      tail_slot <= reserved_slot;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_state <= CHAIN_IDLE;
        in_queue <= 1'b0;
        requeued <= 1'b0;
        drained <= 1'b0;
      end else begin
        case (chain_state)
          CHAIN_IDLE: begin
            if (append_valid && append_first && append_mshr == MSHR_BITS'(mshr)) begin
              chain_state <= CHAIN_WAITING;
            end
          end
          CHAIN_WAITING: begin
            if (fill_done_valid && fill_done_mshr == MSHR_BITS'(mshr)) begin
              chain_state <= CHAIN_REPLAYING;
            end
          end
          CHAIN_REPLAYING: begin
            if (ask_valid && ask_mshr == MSHR_BITS'(mshr)) begin
              chain_state <= CHAIN_ASKED;
            end
          end
          default: begin
            if (answered[mshr] && rpl_release_ok) begin
              chain_state <= CHAIN_IDLE;
            end else if (answered[mshr]) begin
              chain_state <= CHAIN_REPLAYING;
            end
          end
        endcase

        if (fill_done_valid && fill_done_mshr == MSHR_BITS'(mshr)) begin
          in_queue <= 1'b1;
        end else if (queue_pop && pick_mshr == MSHR_BITS'(mshr)) begin
          in_queue <= 1'b0;
        end

        if (requeue_set[mshr]) begin
          requeued <= 1'b1;
        end else if (load_current && pick_requeue && pick_mshr == MSHR_BITS'(mshr)) begin
          requeued <= 1'b0;
        end

        // After a refusal the chain may be offered as empty again, so a refusal that
        // is not followed by a pend cannot leave it waiting
        if (leave && current_mshr == MSHR_BITS'(mshr)) begin
          drained <= 1'b1;
        end else if (requeue_set[mshr] || (ask_valid && ask_mshr == MSHR_BITS'(mshr))) begin
          drained <= 1'b0;
        end else if (answered[mshr] && !rpl_release_ok && !in_service[mshr]) begin
          drained <= 1'b1;
        end
      end
    end

    assign head[mshr] = head_slot;
    assign tail[mshr] = tail_slot;
    assign state[mshr] = chain_state;
    assign queued[mshr] = in_queue;
    assign requeue[mshr] = requeued;
    assign closing[mshr] = drained;
  end

  // Empty signal, one chain per cycle
  always_comb begin
    ask_valid = |ask_ready;
    ask_mshr = '0;
    for (int mshr = MSHR_DEPTH - 1; mshr >= 0; mshr--) begin
      if (ask_ready[mshr]) begin
        ask_mshr = MSHR_BITS'(mshr);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_empty_valid <= 1'b0;
    end else begin
      rpl_empty_valid <= ask_valid;
    end
  end

  vce_clock_gate u_empty_gate (
    .clk         (clk),
    .enable      (ask_valid),
    .test_enable (scan_en),
    .gated_clk   (empty_clk)
  );

  always_ff @(posedge empty_clk) begin
    rpl_empty_mshr <= ask_mshr;
  end

  assign empty = ~(|chain_held) & ~append_valid;

endmodule
