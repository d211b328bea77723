// Flush controller. A start pulse closes the west lanes, and once the engine has drained
// it starts every bank's walk, waits for every bank's flush_done and then for the
// writeback path to empty with all credits back, and reports done with the lanes reopened.
// Each wait needs its condition in three consecutive cycles, so the inputs may come
// through one register and the lanes may take one last update after lanes_closed rises.
module vce_flush_ctrl
  import vce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Command and status
  input  logic              start,
  output logic              busy,
  output logic              done,

  // West lanes
  output logic              lanes_closed,

  // Drain conditions
  input  logic              lanes_empty,
  input  logic [BANKS-1:0]  bank_idle,
  input  logic [BANKS-1:0]  pub_empty,
  input  logic              miss_empty,
  input  logic              fill_empty,

  // Bank walk
  output logic              flush_start,
  input  logic [BANKS-1:0]  flush_done,

  // Writebacks
  input  logic              wb_empty,
  input  logic              wb_complete
);

  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t     state;
  logic [1:0]       settle;
  logic [BANKS-1:0] walked;
  logic             drained;
  logic             finished;
  logic             condition;
  logic             settled;
  logic             control_clk;

  assign drained = lanes_empty & (&bank_idle) & (&pub_empty) & miss_empty & fill_empty & wb_empty;
  assign finished = wb_empty & wb_complete;
  assign condition = (state == FLUSH_DRAIN) ? drained : finished;
  assign settled = condition & (settle == 2'(SETTLE_CYCLES - 1));

  // The controller only clocks while a flush runs or a reset is applied
  vce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~rst_n | start | (state != FLUSH_IDLE) | done),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      settle <= '0;
      walked <= '0;
      flush_start <= 1'b0;
      done <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      done <= 1'b0;

      // Settle count
      if (!condition || settled || state == FLUSH_IDLE || state == FLUSH_WALK) begin
        settle <= '0;
      end else begin
        settle <= settle + 1'b1;
      end

      case (state)
        FLUSH_IDLE: begin
          if (start) begin
            state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (settled) begin
            state <= FLUSH_WALK;
            flush_start <= 1'b1;
            walked <= '0;
          end
        end
        FLUSH_WALK: begin
          walked <= walked | flush_done;
          if (&(walked | flush_done)) begin
            state <= FLUSH_FINISH;
          end
        end
        default: begin
          if (settled) begin
            state <= FLUSH_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != FLUSH_IDLE);
  assign lanes_closed = busy;

endmodule
