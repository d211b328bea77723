// The MSHR file holds the line and the way of every outstanding miss. B1
// looks a line up in all entries at once and learns which ways of its set are
// pinned by an active MSHR, and admission asks the same for its candidate's
// set. Other units read one entry by index: replays at the bank input, fill
// beats, and the head of the request queue.
module vce_mshr_file
  import vce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Allocation in B2
  input  logic                         alloc,
  input  logic [LINE_BITS-1:0]         alloc_line,
  input  logic [WAY_BITS-1:0]          alloc_way,
  output logic [MSHR_BITS-1:0]         free_index,
  output logic [MSHR_BITS-1:0]         free_count,

  // Release
  input  logic                         release_enable,
  input  logic [MSHR_BITS-1:0]         release_index,
  output logic [MSHR_DEPTH-1:0]        active,

  // Lookup in B1
  input  logic [LINE_BITS-1:0]         lookup_line,
  output logic [MSHR_DEPTH-1:0]        lookup_match,
  output logic [WAYS-1:0]              lookup_pinned,

  // Pinned ways of the admission candidate's set
  input  logic [SET_BITS-1:0]          candidate_set,
  output logic [WAYS-1:0]              candidate_pinned,

  // Reads by index
  input  logic [MSHR_BITS-1:0]         replay_index,
  output logic [LINE_BITS-1:0]         replay_line,
  output logic [WAY_BITS-1:0]          replay_way,
  input  logic [MSHR_BITS-1:0]         fill_index,
  output logic [LINE_BITS-1:0]         fill_line,
  output logic [WAY_BITS-1:0]          fill_way,
  input  logic [MSHR_BITS-1:0]         head_index,
  output logic [LINE_BITS-1:0]         head_line,
  output logic [WAY_BITS-1:0]          head_way
);

  wire [MSHR_DEPTH-1:0][LINE_BITS-1:0] line;
  wire [MSHR_DEPTH-1:0][WAY_BITS-1:0]  way;
  wire [MSHR_DEPTH-1:0]                entry_match;
  wire [MSHR_DEPTH-1:0][WAYS-1:0]      entry_pins;
  wire [MSHR_DEPTH-1:0][WAYS-1:0]      entry_candidate_pins;

  // Free entry
  always_comb begin
    free_index = '0;
    for (int k = MSHR_DEPTH - 1; k >= 0; k--) begin
      if (!active[k]) begin
        free_index = MSHR_BITS'(k);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int k = 0; k < MSHR_DEPTH; k++) begin
      free_count = free_count + MSHR_BITS'(!active[k]);
    end
  end

  // Entries
  for (genvar k = 0; k < MSHR_DEPTH; k++) begin : g_entry
    logic take;
    logic entry_clk;

    assign take = alloc & (free_index == k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[k] <= 1'b0;
      end else if (take) begin
        active[k] <= 1'b1;
      end else if (release_enable & (release_index == k)) begin
        active[k] <= 1'b0;
      end
    end

    vce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_BITS-1:0] entry_line;
    logic [WAY_BITS-1:0]  entry_way;

    always_ff @(posedge entry_clk) begin
      entry_line <= alloc_line;
      entry_way <= alloc_way;
    end

    assign line[k] = entry_line;
    assign way[k] = entry_way;

    // Lookups by line and by set
    logic same_set;

    assign same_set = (entry_line[SET_BITS-1:0] == lookup_line[SET_BITS-1:0]);
    assign entry_match[k] = active[k] & same_set
                          & (entry_line[LINE_BITS-1:SET_BITS] == lookup_line[LINE_BITS-1:SET_BITS]);
    assign entry_pins[k] = (active[k] & same_set) ? WAYS'(1) << entry_way : '0;
    assign entry_candidate_pins[k] = (active[k] & (entry_line[SET_BITS-1:0] == candidate_set))
                                   ? WAYS'(1) << entry_way : '0;
  end

  assign lookup_match = entry_match;

  always_comb begin
    lookup_pinned = '0;
    candidate_pinned = '0;
    for (int k = 0; k < MSHR_DEPTH; k++) begin
      lookup_pinned = lookup_pinned | entry_pins[k];
      candidate_pinned = candidate_pinned | entry_candidate_pins[k];
    end
  end

  // Reads by index
  assign replay_line = line[replay_index];
  assign replay_way = way[replay_index];
  assign fill_line = line[fill_index];
  assign fill_way = way[fill_index];
  assign head_line = line[head_index];
  assign head_way = way[head_index];

endmodule
