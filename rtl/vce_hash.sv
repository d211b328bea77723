// Bank of a line address, an XOR fold of its even and odd bits
module vce_hash
  import vce_pkg::*;
(
  input  logic [LINE_BITS-1:0]  line,
  output logic [BANK_BITS-1:0]  bank
);

  localparam logic [LINE_BITS-1:0] EVEN_BITS = {(LINE_BITS / 2){2'b01}};
  localparam logic [LINE_BITS-1:0] ODD_BITS = {(LINE_BITS / 2){2'b10}};

  assign bank[0] = ^(line & EVEN_BITS);
  assign bank[1] = ^(line & ODD_BITS);

endmodule
