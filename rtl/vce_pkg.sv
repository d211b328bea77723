// Shared sizes and field positions
package vce_pkg;

  // Lanes and banks
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;

  // Update fields
  localparam int ID_BITS = 32;
  localparam int VALUE_BITS = 32;
  localparam int LINE_BITS = 28;
  localparam int WORD_BITS = 4;
  localparam int SET_BITS = 5;
  localparam int TAG_BITS = 23;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int WORDS_PER_LINE = 16;

  // Miss handling
  localparam int MSHR_DEPTH = 24;
  localparam int MSHR_BITS = 5;
  localparam int REQ_TAG_BITS = 7;

  // Pending-update buffer, one 128x64 macro per bank
  localparam int PUB_SLOTS = 128;
  localparam int PUB_SLOT_BITS = 7;

  // East channels
  localparam int BEAT_BITS = 256;
  localparam int REQ_CREDITS = 8;
  localparam int WB_CREDITS = 8;
  localparam int FILL_CREDITS = 4;

  // AXI4-Lite register file
  localparam int AXI_ADDR_BITS = 8;
  localparam int AXI_DATA_BITS = 32;

  // Scan ports, fixed after the first synthesis
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_OWN_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // Reduction operations
  localparam logic OP_ADD = 1'b0;
  localparam logic OP_MIN = 1'b1;

endpackage
