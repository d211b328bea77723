// Scan port retiming. Every scan_in bit and scan_en are taken on the latest shift phase
// and every scan_out bit on the earliest, which makes each hop to or from a partition run
// from a later phase to an earlier one in the next shift period. The top's own chains are
// stitched between chain_in and chain_out after synthesis, and their retiming flops are
// kept for the stitcher.
module vce_scan_retime
  import vce_pkg::*;
(
  input  logic                    clk_latest,
  input  logic                    clk_earliest,
  input  logic                    test_mode,

  // Test ports
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Partitions
  output logic                    scan_enable,
  output logic [SCAN_CHAINS-1:0]  chain_in,
  input  logic [SCAN_CHAINS-1:0]  chain_out
);

  logic                                     scan_en_retimed;
  (* keep *) logic [SCAN_CHAINS-1:0]        scan_in_retimed;
  (* keep *) logic [SCAN_CHAINS-1:0]        scan_out_retimed;

  // Inputs on the latest phase
  // The scan enable flop steers every partition's shift, so it is left off the chains.
  always_ff @(posedge clk_latest) begin
    scan_en_retimed <= scan_en;
    scan_in_retimed <= scan_in;
  end

  assign scan_enable = scan_en_retimed & test_mode;
  assign chain_in = scan_in_retimed;

  // Outputs on the earliest phase
  always_ff @(posedge clk_earliest) begin
    scan_out_retimed <= chain_out;
  end

  assign scan_out = scan_out_retimed & {SCAN_CHAINS{test_mode}};

endmodule
