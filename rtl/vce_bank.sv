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
  output logic                         stat_miss,

  // Scan
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out
);

endmodule
