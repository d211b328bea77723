// The forwarding unit keeps the last three results (B8, B9 and B10) with
// their vertex, named by {set, way, word}. An update in B4 is compared
// against the results that will sit in B8 to B10 when it reaches B5, and B5
// then takes the youngest match, or else the word read from the macro. Only
// the final mux lies in the three-cycle same-vertex loop.
module vce_forward
  import vce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // B4 update and its read data
  input  logic                                   b4_valid,
  input  logic [SET_BITS+WAY_BITS+WORD_BITS-1:0] b4_vertex,
  input  logic [VALUE_BITS-1:0]                  b4_data,

  // B7 update and the reduce result
  input  logic                                   b7_valid,
  input  logic [SET_BITS+WAY_BITS+WORD_BITS-1:0] b7_vertex,
  input  logic                                   result_valid,
  input  logic [VALUE_BITS-1:0]                  result,

  // Stored property for B5
  output logic [VALUE_BITS-1:0]                  b5_old,

  // B8 write
  output logic                                   b8_valid,
  output logic [SET_BITS+WAY_BITS+WORD_BITS-1:0] b8_vertex,
  output logic [VALUE_BITS-1:0]                  b8_result
);

  localparam int VERTEX_BITS = SET_BITS + WAY_BITS + WORD_BITS;

  // Result pipeline
  // B10 needs no vertex, because B4 compares with B9 a cycle ahead.
  logic                   b9_valid;
  logic [VERTEX_BITS-1:0] b9_vertex;
  logic [VALUE_BITS-1:0]  b9_result;
  logic [VALUE_BITS-1:0]  b10_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b8_valid <= 1'b0;
      b9_valid <= 1'b0;
    end else begin
      b8_valid <= result_valid;
      b9_valid <= b8_valid;
    end
  end

  logic b8_clk;
  logic b9_clk;
  logic b10_clk;

  vce_clock_gate u_b8_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (b8_clk)
  );

  vce_clock_gate u_b9_gate (
    .clk         (clk),
    .enable      (b8_valid),
    .test_enable (scan_en),
    .gated_clk   (b9_clk)
  );

  vce_clock_gate u_b10_gate (
    .clk         (clk),
    .enable      (b9_valid),
    .test_enable (scan_en),
    .gated_clk   (b10_clk)
  );

  always_ff @(posedge b8_clk) begin
    b8_vertex <= b7_vertex;
    b8_result <= result;
  end

  always_ff @(posedge b9_clk) begin
    b9_vertex <= b8_vertex;
    b9_result <= b8_result;
  end

  always_ff @(posedge b10_clk) begin
    b10_result <= b9_result;
  end

  // Compare in B4
  // B7, B8 and B9 move into B8, B9 and B10 as the update moves into B5.
  logic [1:0] source;

  always_comb begin
    if (b7_valid & (b7_vertex == b4_vertex)) begin
      source = 2'd1;
    end else if (b8_valid & (b8_vertex == b4_vertex)) begin
      source = 2'd2;
    end else if (b9_valid & (b9_vertex == b4_vertex)) begin
      source = 2'd3;
    end else begin
      source = 2'd0;
    end
  end

  // B5 registers
  logic                  b5_clk;
  logic [1:0]            b5_source;
  logic [VALUE_BITS-1:0] b5_data;

  vce_clock_gate u_b5_gate (
    .clk         (clk),
    .enable      (b4_valid),
    .test_enable (scan_en),
    .gated_clk   (b5_clk)
  );

  always_ff @(posedge b5_clk) begin
    b5_source <= source;
    b5_data <= b4_data;
  end

  // Forwarding mux
  always_comb begin
    case (b5_source)
      2'd1:    b5_old = b8_result;
      2'd2:    b5_old = b9_result;
      2'd3:    b5_old = b10_result;
      default: b5_old = b5_data;
    endcase
  end

endmodule
