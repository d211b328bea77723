// Dunsmuir-VCE vertex-cache reduction engine, top level
module vce_top
  import vce_pkg::*;
(
  // Clocks and resets
  input  logic                        clk,
  input  logic                        clk_axi_phase,
  input  logic                        rst_n,
  input  logic                        axi_rst_n,

  // Update lanes
  input  logic [LANES-1:0]            up_valid,
  output logic [LANES-1:0]            up_ready,
  input  logic [LANES*64-1:0]         up_data,

  // Line requests
  output logic                        mem_req_valid,
  output logic [LINE_BITS-1:0]        mem_req_line,
  output logic [REQ_TAG_BITS-1:0]     mem_req_tag,
  input  logic                        mem_req_credit,

  // Fills
  input  logic                        mem_fill_valid,
  input  logic [REQ_TAG_BITS-1:0]     mem_fill_tag,
  input  logic                        mem_fill_last,
  input  logic [BEAT_BITS-1:0]        mem_fill_data,
  output logic                        mem_fill_credit,

  // Writebacks
  output logic                        mem_wb_valid,
  output logic [LINE_BITS-1:0]        mem_wb_line,
  output logic                        mem_wb_last,
  output logic [BEAT_BITS-1:0]        mem_wb_data,
  input  logic                        mem_wb_credit,

  // AXI4-Lite registers
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]    axi_awaddr,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [AXI_DATA_BITS-1:0]    axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]    axi_araddr,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [AXI_DATA_BITS-1:0]    axi_rdata,
  output logic [1:0]                  axi_rresp,

  // Test
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // Clocks, resets and scan
  logic                                      clk_top;
  logic                                      clk_bank0;
  logic                                      clk_bank1;
  logic                                      clk_bank2;
  logic                                      clk_bank3;
  logic                                      clk_axi;
  logic                                      core_rst_n;
  logic                                      axi_domain_rst_n;
  logic                                      scan_enable;
  logic [SCAN_CHAINS-1:0]                    chain_in;
  logic [SCAN_CHAINS-1:0]                    chain_out;

  // Lanes and crossbar
  logic [2*LANES-1:0]                        slot_valid;
  logic [2*LANES-1:0]                        slot_load;
  logic [2*LANES-1:0][BANK_BITS-1:0]         slot_bank;
  logic [LANES-1:0][BANK_BITS-1:0]           load_bank;
  logic [2*LANES-1:0][ID_BITS-1:0]           slot_id;
  logic [2*LANES-1:0][VALUE_BITS-1:0]        slot_value;
  logic [2*LANES-1:0]                        slot_op;
  logic [LANES-1:0]                          head_slot;
  logic [LANES-1:0]                          take;
  logic                                      lanes_empty;
  logic                                      lanes_closed;
  logic                                      op;

  // Bank ports
  logic [BANKS-1:0]                          upd_valid;
  logic [BANKS-1:0]                          upd_ready;
  logic [BANKS-1:0][ID_BITS-1:0]             upd_id;
  logic [BANKS-1:0][VALUE_BITS-1:0]          upd_value;
  logic [BANKS-1:0]                          upd_op;
  logic [BANKS-1:0]                          rpl_valid;
  logic [BANKS-1:0]                          rpl_ready;
  logic [BANKS-1:0][MSHR_BITS-1:0]           rpl_mshr;
  logic [BANKS-1:0][WORD_BITS-1:0]           rpl_word;
  logic [BANKS-1:0][VALUE_BITS-1:0]          rpl_value;
  logic [BANKS-1:0]                          rpl_op;
  logic [BANKS-1:0]                          rpl_empty_valid;
  logic [BANKS-1:0][MSHR_BITS-1:0]           rpl_empty_mshr;
  logic [BANKS-1:0]                          rpl_release_valid;
  logic [BANKS-1:0][MSHR_BITS-1:0]           rpl_release_mshr;
  logic [BANKS-1:0]                          rpl_release_ok;
  logic [BANKS-1:0]                          pend_valid;
  logic [BANKS-1:0]                          pend_first;
  logic [BANKS-1:0][MSHR_BITS-1:0]           pend_mshr;
  logic [BANKS-1:0][WORD_BITS-1:0]           pend_word;
  logic [BANKS-1:0][VALUE_BITS-1:0]          pend_value;
  logic [BANKS-1:0]                          pend_op;
  logic [BANKS-1:0][PUB_SLOT_BITS:0]         pend_free;
  logic [BANKS-1:0]                          miss_valid;
  logic [BANKS-1:0]                          miss_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]           miss_line;
  logic [BANKS-1:0][MSHR_BITS-1:0]           miss_mshr;
  logic [BANKS-1:0]                          fill_valid;
  logic [BANKS-1:0]                          fill_ready;
  logic [MSHR_BITS-1:0]                      fill_mshr;
  logic                                      fill_last;
  logic [BEAT_BITS-1:0]                      fill_data;
  logic [BANKS-1:0]                          fill_done_valid;
  logic [BANKS-1:0][MSHR_BITS-1:0]           fill_done_mshr;
  logic [BANKS-1:0]                          wb_valid;
  logic [BANKS-1:0]                          wb_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]           wb_line;
  logic [BANKS-1:0]                          wb_last;
  logic [BANKS-1:0][BEAT_BITS-1:0]           wb_data;
  logic                                      flush_start;
  logic [BANKS-1:0]                          flush_done;
  logic [BANKS-1:0]                          flush_idle;
  logic [BANKS-1:0]                          stat_hit;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0]    bank_scan_in;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0]    bank_scan_out;

  // East strip
  logic [BANKS-1:0]                          pub_empty;
  logic [LINE_BITS-1:0]                      wb_check_line;
  logic                                      wb_check_hit;
  logic                                      miss_empty;
  logic                                      fill_empty;
  logic                                      wb_empty;
  logic                                      wb_complete;

  // Registers and flush
  logic                                      flush_request;
  logic                                      flush_busy;
  logic                                      flush_finished;
  logic                                      idle;

  // Clock control
  vce_clock_ctrl u_clock_ctrl (
    .clk              (clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .clk_axi_phase    (clk_axi_phase),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .clk_top          (clk_top),
    .clk_bank0        (clk_bank0),
    .clk_bank1        (clk_bank1),
    .clk_bank2        (clk_bank2),
    .clk_bank3        (clk_bank3),
    .clk_axi          (clk_axi),
    .core_rst_n       (core_rst_n),
    .axi_domain_rst_n (axi_domain_rst_n)
  );

  // Scan ports
  vce_scan_retime u_scan_retime (
    .clk_latest   (clk_bank3),
    .clk_earliest (clk_top),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_enable  (scan_enable),
    .chain_in     (chain_in),
    .chain_out    (chain_out)
  );

  // The top's own chains are stitched in here after synthesis.
  assign chain_out[TOP_OWN_SCAN_CHAINS-1:0] = chain_in[TOP_OWN_SCAN_CHAINS-1:0];
  assign bank_scan_in = chain_in[SCAN_CHAINS-1:TOP_OWN_SCAN_CHAINS];
  assign chain_out[SCAN_CHAINS-1:TOP_OWN_SCAN_CHAINS] = bank_scan_out;

  // West lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vce_lane u_lane (
      .clk        (clk_top),
      .rst_n      (core_rst_n),
      .scan_en    (scan_enable),
      .close      (lanes_closed),
      .op         (op),
      .up_valid   (up_valid[lane]),
      .up_ready   (up_ready[lane]),
      .up_data    (up_data[64*lane +: 64]),
      .slot_valid (slot_valid[2*lane +: 2]),
      .slot_load  (slot_load[2*lane +: 2]),
      .load_bank  (load_bank[lane]),
      .slot_bank  (slot_bank[2*lane +: 2]),
      .slot_id    (slot_id[2*lane +: 2]),
      .slot_value (slot_value[2*lane +: 2]),
      .slot_op    (slot_op[2*lane +: 2]),
      .head_slot  (head_slot[lane]),
      .take       (take[lane])
    );
  end

  vce_crossbar u_crossbar (
    .clk        (clk_top),
    .rst_n      (core_rst_n),
    .scan_en    (scan_enable),
    .slot_valid (slot_valid),
    .slot_load  (slot_load),
    .load_bank  (load_bank),
    .slot_bank  (slot_bank),
    .slot_id    (slot_id),
    .slot_value (slot_value),
    .slot_op    (slot_op),
    .head_slot  (head_slot),
    .take       (take),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_id     (upd_id),
    .upd_value  (upd_value),
    .upd_op     (upd_op),
    .empty      (lanes_empty)
  );

  // Banks
  vce_bank u_bank0 (
    .clk               (clk_bank0),
    .rst_n             (core_rst_n),
    .upd_valid         (upd_valid[0]),
    .upd_ready         (upd_ready[0]),
    .upd_id            (upd_id[0]),
    .upd_value         (upd_value[0]),
    .upd_op            (upd_op[0]),
    .rpl_valid         (rpl_valid[0]),
    .rpl_ready         (rpl_ready[0]),
    .rpl_mshr          (rpl_mshr[0]),
    .rpl_word          (rpl_word[0]),
    .rpl_value         (rpl_value[0]),
    .rpl_op            (rpl_op[0]),
    .rpl_empty_valid   (rpl_empty_valid[0]),
    .rpl_empty_mshr    (rpl_empty_mshr[0]),
    .rpl_release_valid (rpl_release_valid[0]),
    .rpl_release_mshr  (rpl_release_mshr[0]),
    .rpl_release_ok    (rpl_release_ok[0]),
    .pend_valid        (pend_valid[0]),
    .pend_first        (pend_first[0]),
    .pend_mshr         (pend_mshr[0]),
    .pend_word         (pend_word[0]),
    .pend_value        (pend_value[0]),
    .pend_op           (pend_op[0]),
    .pend_free         (pend_free[0]),
    .miss_valid        (miss_valid[0]),
    .miss_ready        (miss_ready[0]),
    .miss_line         (miss_line[0]),
    .miss_mshr         (miss_mshr[0]),
    .fill_valid        (fill_valid[0]),
    .fill_ready        (fill_ready[0]),
    .fill_mshr         (fill_mshr),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid[0]),
    .fill_done_mshr    (fill_done_mshr[0]),
    .wb_valid          (wb_valid[0]),
    .wb_ready          (wb_ready[0]),
    .wb_line           (wb_line[0]),
    .wb_last           (wb_last[0]),
    .wb_data           (wb_data[0]),
    .flush_start       (flush_start),
    .flush_done        (flush_done[0]),
    .flush_idle        (flush_idle[0]),
    .stat_hit          (stat_hit[0]),
    .scan_en           (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (bank_scan_in[0]),
    .scan_out          (bank_scan_out[0])
  );

  vce_bank u_bank1 (
    .clk               (clk_bank1),
    .rst_n             (core_rst_n),
    .upd_valid         (upd_valid[1]),
    .upd_ready         (upd_ready[1]),
    .upd_id            (upd_id[1]),
    .upd_value         (upd_value[1]),
    .upd_op            (upd_op[1]),
    .rpl_valid         (rpl_valid[1]),
    .rpl_ready         (rpl_ready[1]),
    .rpl_mshr          (rpl_mshr[1]),
    .rpl_word          (rpl_word[1]),
    .rpl_value         (rpl_value[1]),
    .rpl_op            (rpl_op[1]),
    .rpl_empty_valid   (rpl_empty_valid[1]),
    .rpl_empty_mshr    (rpl_empty_mshr[1]),
    .rpl_release_valid (rpl_release_valid[1]),
    .rpl_release_mshr  (rpl_release_mshr[1]),
    .rpl_release_ok    (rpl_release_ok[1]),
    .pend_valid        (pend_valid[1]),
    .pend_first        (pend_first[1]),
    .pend_mshr         (pend_mshr[1]),
    .pend_word         (pend_word[1]),
    .pend_value        (pend_value[1]),
    .pend_op           (pend_op[1]),
    .pend_free         (pend_free[1]),
    .miss_valid        (miss_valid[1]),
    .miss_ready        (miss_ready[1]),
    .miss_line         (miss_line[1]),
    .miss_mshr         (miss_mshr[1]),
    .fill_valid        (fill_valid[1]),
    .fill_ready        (fill_ready[1]),
    .fill_mshr         (fill_mshr),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid[1]),
    .fill_done_mshr    (fill_done_mshr[1]),
    .wb_valid          (wb_valid[1]),
    .wb_ready          (wb_ready[1]),
    .wb_line           (wb_line[1]),
    .wb_last           (wb_last[1]),
    .wb_data           (wb_data[1]),
    .flush_start       (flush_start),
    .flush_done        (flush_done[1]),
    .flush_idle        (flush_idle[1]),
    .stat_hit          (stat_hit[1]),
    .scan_en           (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (bank_scan_in[1]),
    .scan_out          (bank_scan_out[1])
  );

  vce_bank u_bank2 (
    .clk               (clk_bank2),
    .rst_n             (core_rst_n),
    .upd_valid         (upd_valid[2]),
    .upd_ready         (upd_ready[2]),
    .upd_id            (upd_id[2]),
    .upd_value         (upd_value[2]),
    .upd_op            (upd_op[2]),
    .rpl_valid         (rpl_valid[2]),
    .rpl_ready         (rpl_ready[2]),
    .rpl_mshr          (rpl_mshr[2]),
    .rpl_word          (rpl_word[2]),
    .rpl_value         (rpl_value[2]),
    .rpl_op            (rpl_op[2]),
    .rpl_empty_valid   (rpl_empty_valid[2]),
    .rpl_empty_mshr    (rpl_empty_mshr[2]),
    .rpl_release_valid (rpl_release_valid[2]),
    .rpl_release_mshr  (rpl_release_mshr[2]),
    .rpl_release_ok    (rpl_release_ok[2]),
    .pend_valid        (pend_valid[2]),
    .pend_first        (pend_first[2]),
    .pend_mshr         (pend_mshr[2]),
    .pend_word         (pend_word[2]),
    .pend_value        (pend_value[2]),
    .pend_op           (pend_op[2]),
    .pend_free         (pend_free[2]),
    .miss_valid        (miss_valid[2]),
    .miss_ready        (miss_ready[2]),
    .miss_line         (miss_line[2]),
    .miss_mshr         (miss_mshr[2]),
    .fill_valid        (fill_valid[2]),
    .fill_ready        (fill_ready[2]),
    .fill_mshr         (fill_mshr),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid[2]),
    .fill_done_mshr    (fill_done_mshr[2]),
    .wb_valid          (wb_valid[2]),
    .wb_ready          (wb_ready[2]),
    .wb_line           (wb_line[2]),
    .wb_last           (wb_last[2]),
    .wb_data           (wb_data[2]),
    .flush_start       (flush_start),
    .flush_done        (flush_done[2]),
    .flush_idle        (flush_idle[2]),
    .stat_hit          (stat_hit[2]),
    .scan_en           (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (bank_scan_in[2]),
    .scan_out          (bank_scan_out[2])
  );

  vce_bank u_bank3 (
    .clk               (clk_bank3),
    .rst_n             (core_rst_n),
    .upd_valid         (upd_valid[3]),
    .upd_ready         (upd_ready[3]),
    .upd_id            (upd_id[3]),
    .upd_value         (upd_value[3]),
    .upd_op            (upd_op[3]),
    .rpl_valid         (rpl_valid[3]),
    .rpl_ready         (rpl_ready[3]),
    .rpl_mshr          (rpl_mshr[3]),
    .rpl_word          (rpl_word[3]),
    .rpl_value         (rpl_value[3]),
    .rpl_op            (rpl_op[3]),
    .rpl_empty_valid   (rpl_empty_valid[3]),
    .rpl_empty_mshr    (rpl_empty_mshr[3]),
    .rpl_release_valid (rpl_release_valid[3]),
    .rpl_release_mshr  (rpl_release_mshr[3]),
    .rpl_release_ok    (rpl_release_ok[3]),
    .pend_valid        (pend_valid[3]),
    .pend_first        (pend_first[3]),
    .pend_mshr         (pend_mshr[3]),
    .pend_word         (pend_word[3]),
    .pend_value        (pend_value[3]),
    .pend_op           (pend_op[3]),
    .pend_free         (pend_free[3]),
    .miss_valid        (miss_valid[3]),
    .miss_ready        (miss_ready[3]),
    .miss_line         (miss_line[3]),
    .miss_mshr         (miss_mshr[3]),
    .fill_valid        (fill_valid[3]),
    .fill_ready        (fill_ready[3]),
    .fill_mshr         (fill_mshr),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid[3]),
    .fill_done_mshr    (fill_done_mshr[3]),
    .wb_valid          (wb_valid[3]),
    .wb_ready          (wb_ready[3]),
    .wb_line           (wb_line[3]),
    .wb_last           (wb_last[3]),
    .wb_data           (wb_data[3]),
    .flush_start       (flush_start),
    .flush_done        (flush_done[3]),
    .flush_idle        (flush_idle[3]),
    .stat_hit          (stat_hit[3]),
    .scan_en           (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (bank_scan_in[3]),
    .scan_out          (bank_scan_out[3])
  );

  // Pending-update buffers
  vce_pub u_pub0 (
    .clk               (clk_top),
    .rst_n             (core_rst_n),
    .scan_en           (scan_enable),
    .pend_valid        (pend_valid[0]),
    .pend_first        (pend_first[0]),
    .pend_mshr         (pend_mshr[0]),
    .pend_word         (pend_word[0]),
    .pend_value        (pend_value[0]),
    .pend_op           (pend_op[0]),
    .pend_free         (pend_free[0]),
    .fill_done_valid   (fill_done_valid[0]),
    .fill_done_mshr    (fill_done_mshr[0]),
    .rpl_valid         (rpl_valid[0]),
    .rpl_ready         (rpl_ready[0]),
    .rpl_mshr          (rpl_mshr[0]),
    .rpl_word          (rpl_word[0]),
    .rpl_value         (rpl_value[0]),
    .rpl_op            (rpl_op[0]),
    .rpl_empty_valid   (rpl_empty_valid[0]),
    .rpl_empty_mshr    (rpl_empty_mshr[0]),
    .rpl_release_valid (rpl_release_valid[0]),
    .rpl_release_mshr  (rpl_release_mshr[0]),
    .rpl_release_ok    (rpl_release_ok[0]),
    .empty             (pub_empty[0])
  );

  vce_pub u_pub1 (
    .clk               (clk_top),
    .rst_n             (core_rst_n),
    .scan_en           (scan_enable),
    .pend_valid        (pend_valid[1]),
    .pend_first        (pend_first[1]),
    .pend_mshr         (pend_mshr[1]),
    .pend_word         (pend_word[1]),
    .pend_value        (pend_value[1]),
    .pend_op           (pend_op[1]),
    .pend_free         (pend_free[1]),
    .fill_done_valid   (fill_done_valid[1]),
    .fill_done_mshr    (fill_done_mshr[1]),
    .rpl_valid         (rpl_valid[1]),
    .rpl_ready         (rpl_ready[1]),
    .rpl_mshr          (rpl_mshr[1]),
    .rpl_word          (rpl_word[1]),
    .rpl_value         (rpl_value[1]),
    .rpl_op            (rpl_op[1]),
    .rpl_empty_valid   (rpl_empty_valid[1]),
    .rpl_empty_mshr    (rpl_empty_mshr[1]),
    .rpl_release_valid (rpl_release_valid[1]),
    .rpl_release_mshr  (rpl_release_mshr[1]),
    .rpl_release_ok    (rpl_release_ok[1]),
    .empty             (pub_empty[1])
  );

  vce_pub u_pub2 (
    .clk               (clk_top),
    .rst_n             (core_rst_n),
    .scan_en           (scan_enable),
    .pend_valid        (pend_valid[2]),
    .pend_first        (pend_first[2]),
    .pend_mshr         (pend_mshr[2]),
    .pend_word         (pend_word[2]),
    .pend_value        (pend_value[2]),
    .pend_op           (pend_op[2]),
    .pend_free         (pend_free[2]),
    .fill_done_valid   (fill_done_valid[2]),
    .fill_done_mshr    (fill_done_mshr[2]),
    .rpl_valid         (rpl_valid[2]),
    .rpl_ready         (rpl_ready[2]),
    .rpl_mshr          (rpl_mshr[2]),
    .rpl_word          (rpl_word[2]),
    .rpl_value         (rpl_value[2]),
    .rpl_op            (rpl_op[2]),
    .rpl_empty_valid   (rpl_empty_valid[2]),
    .rpl_empty_mshr    (rpl_empty_mshr[2]),
    .rpl_release_valid (rpl_release_valid[2]),
    .rpl_release_mshr  (rpl_release_mshr[2]),
    .rpl_release_ok    (rpl_release_ok[2]),
    .empty             (pub_empty[2])
  );

  vce_pub u_pub3 (
    .clk               (clk_top),
    .rst_n             (core_rst_n),
    .scan_en           (scan_enable),
    .pend_valid        (pend_valid[3]),
    .pend_first        (pend_first[3]),
    .pend_mshr         (pend_mshr[3]),
    .pend_word         (pend_word[3]),
    .pend_value        (pend_value[3]),
    .pend_op           (pend_op[3]),
    .pend_free         (pend_free[3]),
    .fill_done_valid   (fill_done_valid[3]),
    .fill_done_mshr    (fill_done_mshr[3]),
    .rpl_valid         (rpl_valid[3]),
    .rpl_ready         (rpl_ready[3]),
    .rpl_mshr          (rpl_mshr[3]),
    .rpl_word          (rpl_word[3]),
    .rpl_value         (rpl_value[3]),
    .rpl_op            (rpl_op[3]),
    .rpl_empty_valid   (rpl_empty_valid[3]),
    .rpl_empty_mshr    (rpl_empty_mshr[3]),
    .rpl_release_valid (rpl_release_valid[3]),
    .rpl_release_mshr  (rpl_release_mshr[3]),
    .rpl_release_ok    (rpl_release_ok[3]),
    .empty             (pub_empty[3])
  );

  // Line requests
  vce_miss_arbiter u_miss_arbiter (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .scan_en        (scan_enable),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_line      (miss_line),
    .miss_mshr      (miss_mshr),
    .wb_check_line  (wb_check_line),
    .wb_check_hit   (wb_check_hit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_line   (mem_req_line),
    .mem_req_tag    (mem_req_tag),
    .mem_req_credit (mem_req_credit),
    .empty          (miss_empty)
  );

  // Fills
  vce_fill_path u_fill_path (
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .scan_en         (scan_enable),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_tag    (mem_fill_tag),
    .mem_fill_last   (mem_fill_last),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_mshr       (fill_mshr),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .empty           (fill_empty)
  );

  // Writebacks
  vce_wb_path u_wb_path (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .scan_en       (scan_enable),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_line       (wb_line),
    .wb_last       (wb_last),
    .wb_data       (wb_data),
    .check_line    (wb_check_line),
    .check_hit     (wb_check_hit),
    .mem_wb_valid  (mem_wb_valid),
    .mem_wb_line   (mem_wb_line),
    .mem_wb_last   (mem_wb_last),
    .mem_wb_data   (mem_wb_data),
    .mem_wb_credit (mem_wb_credit),
    .empty         (wb_empty),
    .complete      (wb_complete)
  );

  // Drain status for the flush
  // The idle flags come from all over the die, so we register them once on
  // the way to the controller. Its three-cycle settle still sees the last
  // update that a lane takes after lanes_closed rises, in the third cycle.
  // The register is clocked from the start pulse on, so that a flush never
  // sees a sample older than its own.
  logic                 status_clk;
  logic                 sampled_lanes_empty;
  logic [BANKS-1:0]     sampled_bank_idle;
  logic [BANKS-1:0]     sampled_pub_empty;
  logic                 sampled_miss_empty;
  logic                 sampled_fill_empty;
  logic                 sampled_wb_empty;
  logic                 sampled_wb_complete;

  vce_clock_gate u_status_gate (
    .clk         (clk_top),
    .enable      (flush_request | flush_busy),
    .test_enable (scan_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    sampled_lanes_empty <= lanes_empty;
    sampled_bank_idle <= flush_idle;
    sampled_pub_empty <= pub_empty;
    sampled_miss_empty <= miss_empty;
    sampled_fill_empty <= fill_empty;
    sampled_wb_empty <= wb_empty;
    sampled_wb_complete <= wb_complete;
  end

  // Flush
  vce_flush_ctrl u_flush_ctrl (
    .clk          (clk_top),
    .rst_n        (core_rst_n),
    .scan_en      (scan_enable),
    .start        (flush_request),
    .busy         (flush_busy),
    .done         (flush_finished),
    .lanes_closed (lanes_closed),
    .lanes_empty  (sampled_lanes_empty),
    .bank_idle    (sampled_bank_idle),
    .pub_empty    (sampled_pub_empty),
    .miss_empty   (sampled_miss_empty),
    .fill_empty   (sampled_fill_empty),
    .flush_start  (flush_start),
    .flush_done   (flush_done),
    .wb_empty     (sampled_wb_empty),
    .wb_complete  (sampled_wb_complete)
  );

  // Registers
  assign idle = lanes_empty & (&flush_idle) & (&pub_empty) & miss_empty & fill_empty & wb_empty;

  vce_axi_regs u_axi_regs (
    .clk_axi         (clk_axi),
    .axi_rst_n       (axi_domain_rst_n),
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .scan_en         (scan_enable),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .op              (op),
    .flush_start     (flush_request),
    .flush_busy      (flush_busy),
    .flush_done      (flush_finished),
    .idle            (idle),
    .update_events   (up_valid & up_ready),
    .hit_events      (stat_hit),
    .request_event   (mem_req_valid),
    .writeback_event (mem_wb_valid & mem_wb_last)
  );

endmodule
