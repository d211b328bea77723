// AXI4-Lite register file. The interface, CTRL and the command strobes run on clk_axi,
// and STATUS and the event counters on the core clock. Both clocks come from one tree,
// which lets each side read the other's registers directly, and a command that lasts one
// clk_axi cycle is cut to a one-cycle core pulse. Ready outputs are registers raised one
// cycle after the request is seen, because the port budgets leave no time for a
// combinational path from valid to ready.
module vce_axi_regs
  import vce_pkg::*;
(
  input  logic                        clk_axi,
  input  logic                        axi_rst_n,
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // AXI4-Lite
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

  // Control
  output logic                        op,
  output logic                        flush_start,
  input  logic                        flush_busy,
  input  logic                        flush_done,
  input  logic                        idle,

  // Counted events
  input  logic [LANES-1:0]            update_events,
  input  logic [BANKS-1:0]            hit_events,
  input  logic                        request_event,
  input  logic                        writeback_event
);

  localparam logic [AXI_DATA_BITS-1:0] ENGINE_ID = 32'h5643_0100;
  localparam int COUNTERS = 4;
  localparam int COMMANDS = COUNTERS + 2;
  localparam int FLUSH_COMMAND = COUNTERS;
  localparam int DONE_CLEAR_COMMAND = COUNTERS + 1;

  // Register offsets, in words
  localparam logic [2:0] ID_OFFSET = 3'd0;
  localparam logic [2:0] CTRL_OFFSET = 3'd1;
  localparam logic [2:0] FLUSH_OFFSET = 3'd2;
  localparam logic [2:0] STATUS_OFFSET = 3'd3;
  localparam logic [2:0] COUNTER_OFFSET = 3'd4;

  logic                                 write_ready;
  logic                                 write_take;
  logic                                 write_known;
  logic                                 write_act;
  logic [2:0]                           write_offset;
  logic                                 write_error;
  logic                                 read_ready;
  logic                                 read_take;
  logic                                 read_known;
  logic [2:0]                           read_offset;
  logic                                 read_error;
  logic                                 read_clk;
  logic [AXI_DATA_BITS-1:0]             read_value;
  logic [COMMANDS-1:0]                  command;
  logic [COMMANDS-1:0]                  command_next;
  logic [COMMANDS-1:0]                  command_seen;
  logic [COMMANDS-1:0]                  command_pulse;
  logic                                 flush_done_status;
  logic                                 idle_status;
  logic [COUNTERS-1:0][LANES-1:0]       events;
  logic [COUNTERS-1:0][2:0]             increment;
  logic [COUNTERS-1:0][AXI_DATA_BITS-1:0] count;
  logic [COUNTERS-1:0]                  count_clk;

  // Write channel
  assign write_take = write_ready & axi_awvalid & axi_wvalid;
  assign write_offset = axi_awaddr[4:2];
  assign write_known = axi_awaddr[AXI_ADDR_BITS-1:5] == '0;
  assign write_act = write_take & write_known & axi_wstrb[0];

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & (~axi_bvalid | axi_bready) & rst_n;
      axi_bvalid <= (axi_bvalid & ~axi_bready) | write_take;
      if (write_take) begin
        write_error <= ~write_known;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_bresp = {write_error, 1'b0};

  // CTRL and command strobes
  always_comb begin
    command_next = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      command_next[counter] = write_act & (write_offset == COUNTER_OFFSET + 3'(counter));
    end
    command_next[FLUSH_COMMAND] = write_act & (write_offset == FLUSH_OFFSET) & axi_wdata[0];
    command_next[DONE_CLEAR_COMMAND] = write_act & (write_offset == STATUS_OFFSET) & axi_wdata[1];
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      op <= OP_ADD;
      command <= '0;
    end else begin
      if (write_act && write_offset == CTRL_OFFSET) begin
        op <= axi_wdata[0];
      end
      command <= command_next;
    end
  end

  // Read channel
  assign read_take = read_ready & axi_arvalid;
  assign read_offset = axi_araddr[4:2];
  assign read_known = axi_araddr[AXI_ADDR_BITS-1:5] == '0;

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_ready <= ~read_ready & axi_arvalid & (~axi_rvalid | axi_rready) & rst_n;
      axi_rvalid <= (axi_rvalid & ~axi_rready) | read_take;
      if (read_take) begin
        read_error <= ~read_known;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (read_offset)
      ID_OFFSET:     read_value = ENGINE_ID;
      CTRL_OFFSET:   read_value[0] = op;
      FLUSH_OFFSET:  read_value[0] = flush_busy;
      STATUS_OFFSET: read_value[2:0] = {idle_status, flush_done_status | flush_done, flush_busy};
      default:       read_value = count[read_offset[1:0]];
    endcase
    if (!read_known) begin
      read_value = '0;
    end
  end

  vce_clock_gate u_read_gate (
    .clk         (clk_axi),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_value;
  end

  assign axi_arready = read_ready;
  assign axi_rresp = {read_error, 1'b0};

  // Core pulses
  // A command lasts two core cycles, and only the first is passed on.
  always_ff @(posedge clk) begin
    command_seen <= command;
  end

  assign command_pulse = command & ~command_seen;
  assign flush_start = command_pulse[FLUSH_COMMAND];

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done_status <= 1'b0;
      idle_status <= 1'b0;
    end else begin
      flush_done_status <= flush_done | (flush_done_status & ~command_pulse[DONE_CLEAR_COMMAND] & ~(flush_start & ~flush_busy));
      idle_status <= idle;
    end
  end

  // Event counters
  assign events[0] = update_events;
  assign events[1] = hit_events;
  assign events[2] = {{(LANES-1){1'b0}}, request_event};
  assign events[3] = {{(LANES-1){1'b0}}, writeback_event};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic clear;
    logic [2:0] event_count;

    assign clear = command_pulse[counter] | ~rst_n;

    always_comb begin
      event_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        event_count = event_count + 3'(events[counter][lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        increment[counter] <= '0;
      end else begin
        increment[counter] <= event_count;
      end
    end

    vce_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (|increment[counter])),
      .test_enable (scan_en),
      .gated_clk   (count_clk[counter])
    );

    logic [AXI_DATA_BITS-1:0] count_q;

    always_ff @(posedge count_clk[counter]) begin
      if (clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + AXI_DATA_BITS'(increment[counter]);
      end
    end

    assign count[counter] = count_q;
  end

endmodule
