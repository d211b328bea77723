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

endmodule
