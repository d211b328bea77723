// The tag array holds the four tags of each set in two macros (ways 0 and 1
// in one, 2 and 3 in the other), with the valid bits and the LRU order of
// every set in flops. The macros are read at the edge into B1 and compared
// there against the update's tag. LRU is a pairwise order per set (bit for
// ways i < j set when i was used after j), written a whole row at a time.
module vce_tag_array
  import vce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Tag read at the edge into B1, compare in B1
  input  logic                       read_enable,
  input  logic [SET_BITS-1:0]        read_set,
  input  logic [TAG_BITS-1:0]        compare_tag,
  output logic [WAYS-1:0]            tag_match,
  output logic [WAYS*TAG_BITS-1:0]   tags,

  // Tag write after a fill
  input  logic                       write_enable,
  input  logic [SET_BITS-1:0]        write_set,
  input  logic [WAY_BITS-1:0]        write_way,
  input  logic [TAG_BITS-1:0]        write_tag,

  // Valid and LRU rows of one set
  input  logic [SET_BITS-1:0]        state_set,
  output logic [WAYS-1:0]            valid_row,
  output logic [5:0]                 lru_row,

  // Valid updates
  input  logic                       valid_set_enable,
  input  logic [SET_BITS-1:0]        valid_set_set,
  input  logic [WAY_BITS-1:0]        valid_set_way,
  input  logic                       valid_clear_enable,
  input  logic [SET_BITS-1:0]        valid_clear_set,
  input  logic [WAY_BITS-1:0]        valid_clear_way,

  // LRU row write
  input  logic                       lru_write,
  input  logic [SET_BITS-1:0]        lru_write_set,
  input  logic [5:0]                 lru_write_row
);

  localparam int SETS = 1 << SET_BITS;
  localparam int PAIR_BITS = 2 * TAG_BITS;

  // Tag macros
  logic [1:0]           macro_write;
  logic [PAIR_BITS-1:0] pair_mask;
  logic [PAIR_BITS-1:0] pair_data [2];

  assign macro_write[0] = write_enable & ~write_way[1];
  assign macro_write[1] = write_enable & write_way[1];
  assign pair_mask = write_way[0] ? {{TAG_BITS{1'b1}}, {TAG_BITS{1'b0}}}
                                  : {{TAG_BITS{1'b0}}, {TAG_BITS{1'b1}}};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    vce_ram_32x46 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_set),
      .read_data     (pair_data[m]),
      .write_enable  (macro_write[m]),
      .write_address (write_set),
      .write_data    ({write_tag, write_tag}),
      .write_mask    (pair_mask)
    );

    assign tags[m*PAIR_BITS +: PAIR_BITS] = pair_data[m];
  end

  // Compare
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign tag_match[w] = (tags[w*TAG_BITS +: TAG_BITS] == compare_tag);
  end

  // Valid bits
  logic [SETS-1:0][WAYS-1:0] valid;

  for (genvar s = 0; s < SETS; s++) begin : g_valid
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic set_this;
      logic clear_this;

      assign set_this = valid_set_enable & (valid_set_set == s) & (valid_set_way == w);
      assign clear_this = valid_clear_enable & (valid_clear_set == s) & (valid_clear_way == w);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[s][w] <= 1'b0;
        end else if (set_this | clear_this) begin
          valid[s][w] <= set_this;
        end
      end
    end
  end

  assign valid_row = valid[state_set];

  // LRU rows
  // Reset leaves way 0 oldest and way 3 newest in every set, a consistent order.
  wire [SETS-1:0][5:0] lru;

  for (genvar s = 0; s < SETS; s++) begin : g_lru
    logic row_write;
    logic row_clk;

    assign row_write = (lru_write & (lru_write_set == s)) | ~rst_n;

    vce_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [5:0] row;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= lru_write_row;
      end
    end

    assign lru[s] = row;
  end

  assign lru_row = lru[state_set];

endmodule
