// The data array keeps the 16 words of a line in eight macros, macro m
// holding words 2m and 2m+1 of every line at address {set, way}. The
// pipeline reads one macro in B3 and writes one masked word from B8. A victim
// read takes all eight macros in a cycle without a pipeline read, at the
// sequencer's address or, for a miss in B3, at the pipeline's. A fill beat
// writes four of them in a cycle without a pipeline write to those four.
module vce_data_array
  import vce_pkg::*;
(
  input  logic                        clk,

  // Pipeline read in B3, word selected in B4
  input  logic                        read_enable,
  input  logic [SET_BITS-1:0]         read_set,
  input  logic [WAY_BITS-1:0]         read_way,
  input  logic [WORD_BITS-1:0]        read_word,
  input  logic [WORD_BITS-1:0]        select_word,
  output logic [VALUE_BITS-1:0]       selected_data,

  // Whole line at the pipeline's address in B3
  input  logic                        line_read,

  // Victim read of a whole line
  input  logic                        victim_read,
  input  logic [SET_BITS-1:0]         victim_set,
  input  logic [WAY_BITS-1:0]         victim_way,
  output logic [2*BEAT_BITS-1:0]      line_data,

  // Pipeline write from B8
  input  logic                        write_enable,
  input  logic [SET_BITS-1:0]         write_set,
  input  logic [WAY_BITS-1:0]         write_way,
  input  logic [WORD_BITS-1:0]        write_word,
  input  logic [VALUE_BITS-1:0]       write_data,

  // Fill beat
  input  logic                        fill_write,
  input  logic                        fill_last,
  input  logic [SET_BITS-1:0]         fill_set,
  input  logic [WAY_BITS-1:0]         fill_way,
  input  logic [BEAT_BITS-1:0]        fill_data
);

  localparam int MACROS = WORDS_PER_LINE / 2;
  localparam int ENTRY_BITS = 2 * VALUE_BITS;

  logic [ENTRY_BITS-1:0] pipe_mask;

  assign pipe_mask = write_word[0] ? {{VALUE_BITS{1'b1}}, {VALUE_BITS{1'b0}}}
                                   : {{VALUE_BITS{1'b0}}, {VALUE_BITS{1'b1}}};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic                  pipe_read;
    logic                  pipe_write;
    logic                  beat_write;
    logic [6:0]            read_address;
    logic [6:0]            write_address;
    logic [ENTRY_BITS-1:0] entry_data;
    logic [ENTRY_BITS-1:0] entry_mask;

    assign pipe_read = read_enable & (read_word[WORD_BITS-1:1] == m);
    assign pipe_write = write_enable & (write_word[WORD_BITS-1:1] == m);
    assign beat_write = fill_write & (fill_last == (m >= MACROS / 2));
    assign read_address = victim_read ? {victim_set, victim_way} : {read_set, read_way};
    assign write_address = beat_write ? {fill_set, fill_way} : {write_set, write_way};
    assign entry_data = beat_write ? fill_data[(m % (MACROS / 2)) * ENTRY_BITS +: ENTRY_BITS]
                                   : {write_data, write_data};
    assign entry_mask = beat_write ? '1 : pipe_mask;

    vce_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (pipe_read | victim_read | line_read),
      .read_address  (read_address),
      .read_data     (line_data[m*ENTRY_BITS +: ENTRY_BITS]),
      .write_enable  (pipe_write | beat_write),
      .write_address (write_address),
      .write_data    (entry_data),
      .write_mask    (entry_mask)
    );
  end

  // Word select in B4
  // Only the macro read in B3 has fresh data, and it is the one select_word names.
  assign selected_data = line_data[select_word*VALUE_BITS +: VALUE_BITS];

endmodule
