// One stage of the writeback chain: a registered 2:1 choice between the beat coming
// along the chain and the beat entering at this stage. Once the first beat of a line is
// taken, the stage stays with that input until the line's last beat, so the two beats
// leave together. Between lines, the input that did not send the previous line goes first.
module vce_wb_stage
  import vce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Beat coming along the chain
  input  logic                  upstream_valid,
  output logic                  upstream_ready,
  input  logic [LINE_BITS-1:0]  upstream_line,
  input  logic                  upstream_last,
  input  logic [BEAT_BITS-1:0]  upstream_data,

  // Beat entering here
  input  logic                  local_valid,
  output logic                  local_ready,
  input  logic [LINE_BITS-1:0]  local_line,
  input  logic                  local_last,
  input  logic [BEAT_BITS-1:0]  local_data,

  // Load permission, and a load at this edge
  input  logic                  enable,
  output logic                  load,

  // Stage register
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [LINE_BITS-1:0]  out_line,
  output logic                  out_last,
  output logic [BEAT_BITS-1:0]  out_data
);

  logic locked;
  logic locked_local;
  logic prefer_local;
  logic pick_local;
  logic open;
  logic last_taken;
  logic stage_clk;

  // Choice
  always_comb begin
    if (locked) begin
      pick_local = locked_local;
    end else if (upstream_valid && local_valid) begin
      pick_local = prefer_local;
    end else begin
      pick_local = local_valid;
    end
  end

  assign open = enable & (~out_valid | out_ready);
  assign local_ready = open & pick_local;
  assign upstream_ready = open & ~pick_local;
  assign load = (local_ready & local_valid) | (upstream_ready & upstream_valid);
  assign last_taken = pick_local ? local_last : upstream_last;

  // Line lock and turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_local <= 1'b0;
      prefer_local <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (load) begin
        out_last <= last_taken;
        locked <= ~last_taken;
        locked_local <= pick_local;
        if (last_taken) begin
          prefer_local <= ~pick_local;
        end
      end
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Stage register
  vce_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (pick_local) begin
      out_line <= local_line;
      out_data <= local_data;
    end else begin
      out_line <= upstream_line;
      out_data <= upstream_data;
    end
  end

endmodule
