// Self-checking testbench of vce_top with a memory fabric model at the east pins
module vce_top_tb;
  import vce_pkg::*;
  import vce_tb_pkg::*;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_FLUSH = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_UPDATES = 8'h10;
  localparam logic [7:0] REG_HITS = 8'h14;
  localparam logic [7:0] REG_MISSES = 8'h18;
  localparam logic [7:0] REG_WRITEBACKS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5643_0100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [2:0] RESP_LOST = 3'b111;

  // Initial credits and ways as the interface specification gives them
  localparam int REQUEST_CREDITS = 8;
  localparam int WRITEBACK_CREDITS = 8;
  localparam int FILL_BEAT_CREDITS = 4;
  localparam int CACHE_WAYS = 4;

  // Fabric line states
  localparam int LINE_REQUESTED = 1;
  localparam int LINE_FILLED = 2;
  localparam int LINE_WB_FIRST = 3;
  localparam int LINE_WB_SENT = 4;

  // Ports
  logic clk;
  logic clk_axi_phase;
  logic rst_n;
  logic axi_rst_n;
  logic [LANES-1:0] up_valid;
  logic [LANES-1:0] up_ready;
  logic [LANES*64-1:0] up_data;
  logic mem_req_valid;
  logic [LINE_BITS-1:0] mem_req_line;
  logic [REQ_TAG_BITS-1:0] mem_req_tag;
  logic mem_req_credit;
  logic mem_fill_valid;
  logic [REQ_TAG_BITS-1:0] mem_fill_tag;
  logic mem_fill_last;
  logic [BEAT_BITS-1:0] mem_fill_data;
  logic mem_fill_credit;
  logic mem_wb_valid;
  logic [LINE_BITS-1:0] mem_wb_line;
  logic mem_wb_last;
  logic [BEAT_BITS-1:0] mem_wb_data;
  logic mem_wb_credit;
  logic axi_awvalid;
  logic axi_awready;
  logic [AXI_ADDR_BITS-1:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [AXI_DATA_BITS-1:0] axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [AXI_ADDR_BITS-1:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [AXI_DATA_BITS-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vce_top dut (.*);

  // Run state
  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint watchdog_cycles;
  logic axi_edge;
  logic checks_on;
  logic scan_clock_on;
  int scan_count;
  real period_ns;
  longint unsigned random_state;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers, repeatable for a given +seed
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [31:0] random_value();
    logic [31:0] bits;
    bits = random_word();
    return {bits[31], 8'(random_range(119, 135)), bits[22:0]};
  endfunction

  // Core clock, AXI phase and the shift clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_axi_phase = 1'b0;
    scan_clk = 1'b0;
    scan_clock_on = 1'b0;
    scan_count = 0;
    cycle = 0;
    axi_edge = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      if (scan_clock_on) begin
        scan_count = (scan_count + 1) % 8;
        scan_clk = scan_count < 4;
      end else begin
        scan_count = 7;
        scan_clk = 1'b0;
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk_axi_phase = ~clk_axi_phase;
      clk = 1'b0;
    end
  end

  // The bench drives inputs at falling edges and samples outputs a quarter period later
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // To the falling edge before the next AXI edge
  task automatic axi_step();
    do
      @(negedge clk);
    while (!clk_axi_phase);
  endtask

  // Reset tracking
  int core_reset_edges;
  int core_release_edges;
  int axi_reset_edges;
  int axi_release_edges;

  function automatic void track_resets();
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (axi_edge) begin
      if (!axi_rst_n) begin
        axi_reset_edges++;
        axi_release_edges = 0;
      end else begin
        axi_reset_edges = 0;
        axi_release_edges++;
      end
    end
  endfunction

  //----------------------------------------------------------------------
  // Scoreboard

  logic ctrl_op;
  logic [511:0] reference [logic [27:0]];
  logic [31:0] history [logic [31:0]][$];
  int history_floor [logic [31:0]];
  longint taken_total;

  typedef struct {
    longint at;
    int lane;
    logic [31:0] vertex;
    logic [31:0] value;
    logic op;
  } taken_t;
  taken_t taken_log[$];
  logic keep_taken_log;

  function automatic void reference_update(logic [31:0] vertex, logic [31:0] value, logic op);
    logic [27:0] line;
    logic [511:0] words;
    logic [31:0] old_value;
    logic [31:0] new_value;
    line = line_of(vertex);
    if (!reference.exists(line))
      reference[line] = memory_line(line);
    words = reference[line];
    old_value = words[32*vertex[3:0] +: 32];
    if (!history.exists(vertex)) begin
      history[vertex].push_back(old_value);
      history_floor[vertex] = 0;
    end
    new_value = reduce(op, old_value, value);
    words[32*vertex[3:0] +: 32] = new_value;
    reference[line] = words;
    history[vertex].push_back(new_value);
  endfunction

  function automatic logic [31:0] reference_word(logic [31:0] vertex);
    logic [511:0] words;
    if (reference.exists(line_of(vertex)))
      words = reference[line_of(vertex)];
    else
      words = memory_line(line_of(vertex));
    return words[32*vertex[3:0] +: 32];
  endfunction

  // A writeback holds, for every word, a state that its update sequence has passed
  function automatic void check_writeback(logic [27:0] line, logic [511:0] words);
    logic [31:0] vertex;
    logic [31:0] value;
    logic [511:0] baseline;
    int found;
    for (int word = 0; word < 16; word++) begin
      vertex = vertex_of(line, word);
      value = words[32*word +: 32];
      if (history.exists(vertex)) begin
        found = -1;
        for (int index = history_floor[vertex]; index < history[vertex].size(); index++) begin
          if (history[vertex][index] == value) begin
            found = index;
            break;
          end
        end
        if (found < 0)
          fail($sformatf("writeback of line %h: word %0d is %h, which vertex %h never held (now %h)",
                         line, word, value, vertex, reference_word(vertex)));
        else
          history_floor[vertex] = found;
      end else begin
        if (reference.exists(line))
          baseline = reference[line];
        else
          baseline = memory_line(line);
        if (value != baseline[32*word +: 32])
          fail($sformatf("writeback of line %h: untouched word %0d is %h, expected %h",
                         line, word, value, baseline[32*word +: 32]));
      end
    end
  endfunction

  // A core reset loses every update inside, so the reference restarts from memory
  function automatic void reference_restart();
    reference.delete();
    history.delete();
    history_floor.delete();
  endfunction

  //----------------------------------------------------------------------
  // Update lanes

  typedef struct {
    logic [31:0] vertex;
    logic [31:0] value;
    longint at;
    int op;
  } update_t;

  update_t lane_queue [LANES][$];
  logic [LANES-1:0] lane_offered;
  logic [LANES-1:0] lane_hold;
  logic lanes_on;
  int lane_gap_percent;
  longint lane_taken [LANES];
  longint last_taken_cycle [LANES];
  longint first_taken_cycle [LANES];

  function automatic void offer(int lane, logic [31:0] vertex, logic [31:0] value,
                                longint at = 0, int op = -1);
    lane_queue[lane].push_back('{vertex: vertex, value: value, at: at, op: op});
  endfunction

  function automatic int lanes_pending();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += lane_queue[lane].size();
    return count;
  endfunction

  logic [LANES-1:0] lane_next_valid;
  logic [LANES*64-1:0] lane_next_data;

  function automatic void lanes_sample();
    logic [LANES-1:0] next_valid;
    logic [LANES*64-1:0] next_data;
    logic [31:0] vertex;
    logic [31:0] value;
    logic op;
    update_t head;

    next_valid = up_valid;
    next_data = up_data;

    // Taken updates, lane 0 first
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_on && up_valid[lane] && up_ready[lane]) begin
        vertex = up_data[64*lane+32 +: 32];
        value = up_data[64*lane +: 32];
        head = lane_queue[lane][0];
        op = (head.op >= 0) ? head.op[0] : ctrl_op;
        // An update taken as the core reset closes the lanes is lost with the rest
        if (rst_n) begin
          reference_update(vertex, value, op);
          taken_total++;
          lane_taken[lane]++;
          last_taken_cycle[lane] = edge_now;
          if (first_taken_cycle[lane] < 0)
            first_taken_cycle[lane] = edge_now;
          if (keep_taken_log)
            taken_log.push_back('{at: edge_now, lane: lane, vertex: vertex, value: value, op: op});
        end
        void'(lane_queue[lane].pop_front());
        lane_offered[lane] = 1'b0;
        next_valid[lane] = 1'b0;
      end
    end

    // Next offers, each held until it is taken
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes_on) begin
        next_valid[lane] = 1'b0;
        lane_offered[lane] = 1'b0;
      end else if (!lane_offered[lane] && lane_queue[lane].size() > 0 && !lane_hold[lane]) begin
        head = lane_queue[lane][0];
        if (head.at <= edge_now + 1 && !random_percent(lane_gap_percent)) begin
          next_valid[lane] = 1'b1;
          next_data[64*lane +: 64] = {head.vertex, head.value};
          lane_offered[lane] = 1'b1;
        end
      end
    end
    lane_next_valid = next_valid;
    lane_next_data = next_data;
  endfunction

  //----------------------------------------------------------------------
  // Memory fabric

  typedef struct {
    logic [27:0] line;
    logic [6:0] tag;
    longint ready;
    int beats;
    logic [511:0] data;
  } request_t;

  typedef struct {
    logic [27:0] line;
    logic last;
    logic [255:0] data;
    longint due;
  } beat_t;

  logic [511:0] memory [logic [27:0]];
  int line_state [logic [27:0]];
  int line_requests [logic [27:0]];
  request_t requests[$];
  longint request_credit_due[$];
  beat_t writeback_beats[$];
  beat_t credited_beats[$];
  int request_credits;
  int fill_credits;
  int writeback_credits;
  logic writeback_second;
  logic [27:0] writeback_line;
  logic [255:0] writeback_first_data;
  longint requests_seen;
  longint writebacks_seen;
  longint writeback_beats_seen;
  longint fill_beats_sent;
  longint fill_interleaves;
  longint last_request_cycle;
  logic [27:0] last_request_line;
  longint request_cycle [logic [27:0]];
  longint fill_start_edge [logic [27:0]];
  logic [27:0] writeback_log[$];
  longint writeback_start_log[$];
  longint writeback_first_at;
  logic fabric_on;

  // Fabric knobs
  int fill_latency_min;
  int fill_latency_max;
  int request_credit_delay_max;
  int writeback_credit_delay_max;
  int writeback_credit_spacing;
  longint last_writeback_credit;
  int interleave_percent;
  logic hold_request_credit;
  logic hold_writeback_credit;
  logic hold_writeback_last;
  logic hold_fill;
  logic hold_fill_second;
  logic hold_fill_line [logic [27:0]];

  function automatic logic [511:0] memory_line(logic [27:0] line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  function automatic logic tag_outstanding(logic [6:0] tag);
    foreach (requests[index])
      if (requests[index].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_writeback_beat(beat_t beat);
    logic [511:0] words;
    words = memory_line(beat.line);
    if (beat.last)
      words[511:256] = beat.data;
    else
      words[255:0] = beat.data;
    memory[beat.line] = words;
  endfunction

  // The fabric resets its port with rst_n, and writeback beats it has received stay in memory
  function automatic void fabric_reset();
    while (writeback_beats.size() > 0)
      apply_writeback_beat(writeback_beats.pop_front());
    credited_beats.delete();
    requests.delete();
    request_credit_due.delete();
    line_state.delete();
    request_credits = REQUEST_CREDITS;
    fill_credits = FILL_BEAT_CREDITS;
    writeback_credits = WRITEBACK_CREDITS;
    writeback_second = 1'b0;
  endfunction

  function automatic void take_request(logic [27:0] line, logic [6:0] tag);
    requests_seen++;
    last_request_cycle = edge_now;
    last_request_line = line;
    request_cycle[line] = edge_now;
    if (line_requests.exists(line))
      line_requests[line]++;
    else
      line_requests[line] = 1;
    if (request_credits == 0)
      fail($sformatf("line request %h without a request credit", line));
    else
      request_credits--;
    if (tag[6:5] != bank_of(line))
      fail($sformatf("line request %h has tag %h, but the line is in bank %0d", line, tag, bank_of(line)));
    if (tag[4:0] >= MSHR_DEPTH)
      fail($sformatf("line request %h has tag %h, beyond %0d MSHRs", line, tag, MSHR_DEPTH));
    if (tag_outstanding(tag))
      fail($sformatf("line request %h reuses tag %h, which is still outstanding", line, tag));
    if (line_state.exists(line)) begin
      if (line_state[line] >= LINE_WB_FIRST)
        fail($sformatf("line request %h before its writeback is complete", line));
      else
        fail($sformatf("line request %h while the line is already requested or held", line));
    end
    line_state[line] = LINE_REQUESTED;
    requests.push_back('{line: line, tag: tag, ready: edge_now + random_range(fill_latency_min, fill_latency_max),
                         beats: 0, data: memory_line(line)});
    request_credit_due.push_back(edge_now + random_range(1, request_credit_delay_max));
  endfunction

  function automatic void take_writeback_beat(logic [27:0] line, logic last, logic [255:0] data);
    writeback_beats_seen++;
    if (writeback_credits == 0)
      fail($sformatf("writeback beat of line %h without a writeback credit", line));
    else
      writeback_credits--;
    if (!writeback_second) begin
      if (last)
        fail($sformatf("writeback of line %h starts with its last beat", line));
      if (!line_state.exists(line) || line_state[line] != LINE_FILLED)
        fail($sformatf("writeback of line %h, which the engine does not hold", line));
      line_state[line] = LINE_WB_FIRST;
      writeback_second = 1'b1;
      writeback_line = line;
      writeback_first_data = data;
      writeback_first_at = edge_now;
    end else begin
      if (!last)
        fail($sformatf("writeback of line %h: a first beat where the last beat was due", line));
      if (line != writeback_line)
        fail($sformatf("writeback beats of lines %h and %h are mixed", writeback_line, line));
      line_state[writeback_line] = LINE_WB_SENT;
      writeback_second = 1'b0;
      writebacks_seen++;
      writeback_log.push_back(writeback_line);
      writeback_start_log.push_back(writeback_first_at);
      check_writeback(writeback_line, {data, writeback_first_data});
    end
    writeback_beats.push_back('{line: line, last: last, data: data,
                                due: edge_now + random_range(1, writeback_credit_delay_max)});
  endfunction

  logic next_req_credit;
  logic next_wb_credit;
  logic next_fill_valid;
  logic [6:0] next_fill_tag;
  logic next_fill_last;
  logic [255:0] next_fill_data;

  function automatic void fabric_sample();
    int chosen;
    logic credit_out;
    beat_t beat;

    if (!rst_n || !fabric_on) begin
      fabric_reset();
      reference_restart();
      next_req_credit = 1'b0;
      next_wb_credit = 1'b0;
      next_fill_valid = 1'b0;
      next_fill_last = 1'b0;
      next_fill_tag = '0;
    end else begin
      // Requests are checked against the credits that the engine held before this edge
      if (mem_req_valid)
        take_request(mem_req_line, mem_req_tag);
      if (mem_req_credit)
        request_credits++;
      credit_out = 1'b0;
      if (request_credit_due.size() > 0 && !hold_request_credit && request_credit_due[0] <= edge_now) begin
        void'(request_credit_due.pop_front());
        credit_out = 1'b1;
      end
      next_req_credit = credit_out;

      // A writeback is visible once its credit is driven, and complete once the engine has seen it
      if (mem_wb_valid)
        take_writeback_beat(mem_wb_line, mem_wb_last, mem_wb_data);
      if (mem_wb_credit) begin
        writeback_credits++;
        beat = credited_beats.pop_front();
        if (beat.last)
          line_state.delete(beat.line);
      end
      credit_out = 1'b0;
      if (writeback_beats.size() > 0 && !hold_writeback_credit && writeback_beats[0].due <= edge_now
          && !(hold_writeback_last && writeback_beats[0].last)
          && edge_now >= last_writeback_credit + writeback_credit_spacing) begin
        beat = writeback_beats.pop_front();
        apply_writeback_beat(beat);
        credited_beats.push_back(beat);
        credit_out = 1'b1;
        last_writeback_credit = edge_now;
      end
      next_wb_credit = credit_out;

      // A started fill goes on unless interleaving is drawn
      if (mem_fill_credit) begin
        fill_credits++;
        if (fill_credits > FILL_BEAT_CREDITS)
          fail("the engine returned more fill credits than beats it received");
      end
      chosen = -1;
      if (!hold_fill && fill_credits > 0) begin
        foreach (requests[index]) begin
          if (requests[index].ready <= edge_now && !(hold_fill_second && requests[index].beats == 1)
              && !hold_fill_line.exists(requests[index].line)) begin
            if (chosen < 0)
              chosen = index;
            else if (requests[index].beats == 1 && requests[chosen].beats == 0
                     && !random_percent(interleave_percent))
              chosen = index;
          end
        end
      end
      if (chosen >= 0) begin
        foreach (requests[index])
          if (index != chosen && requests[index].beats == 1) begin
            fill_interleaves++;
            break;
          end
        if (requests[chosen].beats == 0)
          fill_start_edge[requests[chosen].line] = edge_now;
        next_fill_valid = 1'b1;
        next_fill_tag = requests[chosen].tag;
        next_fill_last = requests[chosen].beats == 1;
        next_fill_data = (requests[chosen].beats == 1) ? requests[chosen].data[511:256]
                                                        : requests[chosen].data[255:0];
        fill_beats_sent++;
        fill_credits--;
        requests[chosen].beats++;
        if (requests[chosen].beats == 2) begin
          line_state[requests[chosen].line] = LINE_FILLED;
          requests.delete(chosen);
        end
      end else begin
        next_fill_valid = 1'b0;
        next_fill_last = 1'b0;
      end
    end
  endfunction

  //----------------------------------------------------------------------
  // Port rules during resets, flushes and test mode

  logic flush_watch;
  longint flush_mark;
  longint flush_ready_cycle;
  int writes_open;
  int reads_open;
  logic axi_bvalid_seen;
  logic axi_rvalid_seen;
  logic axi_bready_seen;
  logic axi_rready_seen;
  logic [31:0] axi_rdata_seen;

  function automatic void port_rules();
    if (checks_on) begin
      if (!test_mode && scan_out != '0)
        fail($sformatf("scan_out is %h outside test mode", scan_out));

      // Ports close at most three edges after a reset falls, the AXI readies four
      if (!rst_n && core_reset_edges >= 4) begin
        if (up_ready != '0)
          fail($sformatf("up_ready is high at edge %0d of the core reset", core_reset_edges));
        if (mem_req_valid || mem_wb_valid || mem_fill_credit)
          fail($sformatf("an east output is active at edge %0d of the core reset", core_reset_edges));
      end
      if (!rst_n && core_reset_edges >= 5 && (axi_awready || axi_wready || axi_arready))
        fail($sformatf("AXI ready aw %b w %b ar %b (valid aw %b w %b ar %b) at edge %0d of the core reset%s",
                       axi_awready, axi_wready, axi_arready, axi_awvalid, axi_wvalid, axi_arvalid,
                       core_reset_edges, axi_edge ? ", an AXI edge" : ""));
      if (rst_n && core_release_edges == 5 && up_ready != '1)
        fail($sformatf("up_ready is %b five edges after the core reset ended", up_ready));

    end

    if (checks_on && axi_edge) begin
      if (axi_awready != axi_wready)
        fail("axi_awready and axi_wready differ");
      if (!axi_rst_n && axi_reset_edges >= 4
          && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("an AXI output is active during the AXI reset");
      if (axi_rst_n) begin
        if (axi_awready && !(axi_awvalid && axi_wvalid))
          fail("axi_awready is high with no write offered");
        if (axi_arready && !axi_arvalid)
          fail("axi_arready is high with no read offered");
        if (axi_bvalid && writes_open == 0)
          fail("write response without a write");
        if (axi_rvalid && reads_open == 0)
          fail("read response without a read");
        if (axi_bvalid_seen && !axi_bready_seen && !axi_bvalid && writes_open > 0)
          fail("axi_bvalid fell before axi_bready");
        if (axi_rvalid_seen && !axi_rready_seen && reads_open > 0
            && (!axi_rvalid || axi_rdata != axi_rdata_seen))
          fail("read response changed before axi_rready");
        if (axi_awvalid && axi_wvalid && axi_awready && axi_bvalid && !axi_bready)
          fail("write taken while a write response waits");
        if (axi_arvalid && axi_arready && axi_rvalid && !axi_rready)
          fail("read taken while a read response waits");
      end
    end

    // Open transfers, from the pins alone
    if (axi_edge) begin
      if (!axi_rst_n) begin
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (axi_bvalid && axi_bready && writes_open > 0)
          writes_open--;
        if (axi_rvalid && axi_rready && reads_open > 0)
          reads_open--;
        if (axi_awvalid && axi_wvalid && axi_awready && axi_wready)
          writes_open++;
        if (axi_arvalid && axi_arready)
          reads_open++;
      end
      axi_bvalid_seen = axi_bvalid && axi_rst_n;
      axi_bready_seen = axi_bready;
      axi_rvalid_seen = axi_rvalid && axi_rst_n;
      axi_rready_seen = axi_rready;
      axi_rdata_seen = axi_rdata;
    end

    // First open lane after a flush has surely started
    if (flush_watch && edge_now >= flush_mark && up_ready != '0 && flush_ready_cycle == 0)
      flush_ready_cycle = edge_now;
  endfunction

  // Port process, driving at the falling edge and sampling before the rising edge
  logic ports_started;
  longint edge_now;

  initial begin
    wait (ports_started);
    forever begin
      @(negedge clk);
      up_valid = lane_next_valid;
      up_data = lane_next_data;
      mem_req_credit = next_req_credit;
      mem_wb_credit = next_wb_credit;
      mem_fill_valid = next_fill_valid;
      mem_fill_tag = next_fill_tag;
      mem_fill_last = next_fill_last;
      mem_fill_data = next_fill_data;
      settle();
      edge_now = cycle + 1;
      axi_edge = clk_axi_phase;
      track_resets();
      lanes_sample();
      fabric_sample();
      port_rules();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (errors > 25)
        finish_run();
    end
  end

  //----------------------------------------------------------------------
  // AXI4-Lite master

  logic axi_abort;

  longint write_response_edge;
  longint read_take_edge;

  // Returns the response, or RESP_LOST when an AXI reset ends the transfer
  task automatic axi_write(logic [7:0] address, logic [31:0] data, output logic [2:0] response,
                           input logic [3:0] strobe = 4'b1111, input int bready_delay = 0);
    int waited;
    response = RESP_LOST;
    axi_step();
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = (bready_delay == 0);
    waited = 0;
    forever begin
      settle();
      waited++;
      if (axi_abort || !axi_rst_n || waited > 400)
        break;
      if (axi_awready && axi_wready)
        break;
      axi_step();
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (axi_abort || !axi_rst_n)
      return;
    if (waited > 400) begin
      fail($sformatf("AXI write of %h is never taken", address));
      return;
    end

    // The response follows in the next AXI cycle
    waited = 0;
    forever begin
      axi_step();
      if (waited >= bready_delay)
        axi_bready = 1'b1;
      settle();
      waited++;
      if (axi_abort || !axi_rst_n)
        return;
      if (waited == 1 && !axi_bvalid)
        fail($sformatf("write response of %h is not in the next AXI cycle", address));
      if (axi_bvalid && axi_bready)
        break;
      if (waited > 400) begin
        fail($sformatf("AXI write of %h gets no response", address));
        return;
      end
    end
    response = {1'b0, axi_bresp};
    write_response_edge = cycle + 1;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [2:0] response,
                          input int rready_delay = 0);
    int waited;
    response = RESP_LOST;
    data = '0;
    axi_step();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = (rready_delay == 0);
    waited = 0;
    forever begin
      settle();
      waited++;
      if (axi_abort || !axi_rst_n || waited > 400)
        break;
      if (axi_arready) begin
        read_take_edge = cycle + 1;
        break;
      end
      axi_step();
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    if (axi_abort || !axi_rst_n)
      return;
    if (waited > 400) begin
      fail($sformatf("AXI read of %h is never taken", address));
      return;
    end
    waited = 0;
    forever begin
      axi_step();
      if (waited >= rready_delay)
        axi_rready = 1'b1;
      settle();
      waited++;
      if (axi_abort || !axi_rst_n)
        return;
      if (waited == 1 && !axi_rvalid)
        fail($sformatf("read data of %h is not in the next AXI cycle", address));
      if (axi_rvalid && axi_rready)
        break;
      if (waited > 400) begin
        fail($sformatf("AXI read of %h gets no response", address));
        return;
      end
    end
    data = axi_rdata;
    response = {1'b0, axi_rresp};
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, input logic [3:0] strobe = 4'b1111);
    logic [2:0] response;
    axi_write(address, data, response, strobe);
    if (response != {1'b0, RESP_OKAY})
      fail($sformatf("write of register %h answers %0d", address, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [2:0] response;
    axi_read(address, data, response);
    if (response != {1'b0, RESP_OKAY})
      fail($sformatf("read of register %h answers %0d", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  //----------------------------------------------------------------------
  // Common steps

  task automatic wait_lanes(int limit = 20000);
    longint start;
    start = cycle;
    while (lanes_pending() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d updates are still waiting at the lanes", lanes_pending()));
        return;
      end
    end
  endtask

  function automatic void report_state();
    $display("state: up_ready %b, %0d updates at the lanes, %0d requests open, %0d writeback beats awaiting credit",
             up_ready, lanes_pending(), requests.size(), writeback_beats.size() + credited_beats.size());
    $display("state: credits request %0d, writeback %0d, fill %0d; taken %0d, requests %0d, writebacks %0d, fill beats %0d",
             request_credits, writeback_credits, fill_credits, taken_total, requests_seen, writebacks_seen,
             fill_beats_sent);
    $display("state: last request at %0d, holds %b%b%b%b%b", last_request_cycle, hold_request_credit,
             hold_writeback_credit, hold_writeback_last, hold_fill, hold_fill_second);
  endfunction

  // Every update reduced, no MSHR active, fabric idle
  task automatic wait_idle(int limit = 20000);
    logic [31:0] status;
    longint start;
    wait_lanes(limit);
    start = cycle;
    forever begin
      cycles(4);
      read_register(REG_STATUS, status);
      if (status[2] && requests.size() == 0 && !writeback_second)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("the engine is not idle after %0d cycles (STATUS %h)", limit, status));
        report_state();
        return;
      end
    end
  endtask

  task automatic release_holds();
    hold_request_credit = 1'b0;
    hold_writeback_credit = 1'b0;
    hold_writeback_last = 1'b0;
    hold_fill = 1'b0;
    hold_fill_second = 1'b0;
    hold_fill_line.delete();
    lane_hold = '0;
  endtask

  // Updates taken two cycles after the write response carry the new operation
  task automatic set_op(logic op);
    wait_lanes();
    cycles(2);
    write_register(REG_CTRL, {31'd0, op});
    cycles(2);
    ctrl_op = op;
  endtask

  task automatic start_flush();
    write_register(REG_FLUSH, 32'd1);
  endtask

  task automatic wait_flush_done(int limit = 20000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if (status[1])
        break;
      if (cycle - start > limit) begin
        fail($sformatf("flush not done after %0d cycles (STATUS %h)", limit, status));
        report_state();
        return;
      end
      cycles(4);
    end
    if (status[0])
      fail($sformatf("STATUS %h: FLUSH_BUSY with FLUSH_DONE", status));
    if (writeback_beats.size() != 0 || writeback_second)
      fail($sformatf("flush done with %0d writeback beats not yet complete", writeback_beats.size()));
  endtask

  // Memory against the reference, and every credit back home
  logic skip_vertex [logic [31:0]];

  task automatic check_memory(string what);
    int mismatches;
    logic [511:0] actual;
    logic [511:0] expected;
    mismatches = 0;
    foreach (reference[line]) begin
      actual = memory_line(line);
      expected = reference[line];
      for (int word = 0; word < 16; word++) begin
        if (skip_vertex.exists(vertex_of(line, word)))
          continue;
        if (actual[32*word +: 32] != expected[32*word +: 32]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: vertex %h holds %h in memory, expected %h", what,
                           vertex_of(line, word), actual[32*word +: 32], expected[32*word +: 32]));
        end
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d words differ in all", what, mismatches));
    if (line_state.size() != 0 && skip_vertex.size() == 0)
      fail($sformatf("%s: %0d lines are still held by the engine", what, line_state.size()));
  endtask

  task automatic flush_and_check(string what);
    logic [31:0] status;
    release_holds();
    wait_lanes();
    cycles(2);
    start_flush();
    wait_flush_done();
    cycles(20);
    if (request_credits != REQUEST_CREDITS || writeback_credits != WRITEBACK_CREDITS || fill_credits != FILL_BEAT_CREDITS)
      fail($sformatf("%s: credits %0d, %0d and %0d after the flush", what,
                     request_credits, writeback_credits, fill_credits));
    check_memory(what);
    read_register(REG_STATUS, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("%s: STATUS %h after the flush", what, status));
    write_register(REG_STATUS, 32'h2);
    read_register(REG_STATUS, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("%s: STATUS %h after FLUSH_DONE is cleared", what, status));
  endtask

  task automatic core_reset(int length = 32);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic both_resets(int core_length = 32, int axi_length = 16);
    axi_abort = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ctrl_op = 1'b0;
    for (int count = 1; count <= core_length || count <= axi_length; count++) begin
      @(negedge clk);
      if (count == core_length)
        rst_n = 1'b1;
      if (count == axi_length)
        axi_rst_n = 1'b1;
    end
    axi_abort = 1'b0;
  endtask

  // Lines of one bank with distinct tags
  function automatic logic [27:0] line_at(int bank, int cache_set, int index);
    return make_line(bank, cache_set, index);
  endfunction

  // Bring a line into the cache with an update that leaves its word alone
  task automatic touch_line(int lane, logic [27:0] line, int word = 15, longint at = 0);
    offer(lane, vertex_of(line, word), 32'h0000_0000, at);
  endtask

  `include "vce_tb_tests.svh"

  //----------------------------------------------------------------------
  // Run

  initial begin
    errors = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random_word());
    watchdog_cycles = 60000;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    up_valid = '0;
    up_data = '0;
    mem_req_credit = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_tag = '0;
    mem_fill_last = 1'b0;
    mem_fill_data = '0;
    mem_wb_credit = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    ports_started = 1'b0;
    checks_on = 1'b0;
    fabric_on = 1'b1;
    lanes_on = 1'b1;
    lane_hold = '0;
    lane_offered = '0;
    lane_gap_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = 0;
      last_taken_cycle[lane] = 0;
      first_taken_cycle[lane] = 0;
    end
    ctrl_op = 1'b0;
    taken_total = 0;
    keep_taken_log = 1'b0;
    requests_seen = 0;
    writebacks_seen = 0;
    writeback_beats_seen = 0;
    fill_beats_sent = 0;
    fill_interleaves = 0;
    last_request_cycle = 0;
    last_request_line = '0;
    fill_latency_min = 4;
    fill_latency_max = 12;
    request_credit_delay_max = 3;
    writeback_credit_delay_max = 4;
    writeback_credit_spacing = 0;
    last_writeback_credit = 0;
    writeback_first_at = 0;
    interleave_percent = 30;
    hold_request_credit = 1'b0;
    hold_writeback_credit = 1'b0;
    hold_writeback_last = 1'b0;
    hold_fill = 1'b0;
    hold_fill_second = 1'b0;
    flush_watch = 1'b0;
    flush_mark = 0;
    flush_ready_cycle = 0;
    axi_abort = 1'b0;
    writes_open = 0;
    reads_open = 0;
    axi_bvalid_seen = 1'b0;
    axi_rvalid_seen = 1'b0;
    axi_bready_seen = 1'b0;
    axi_rready_seen = 1'b0;
    axi_rdata_seen = '0;
    core_reset_edges = 0;
    core_release_edges = 0;
    axi_reset_edges = 0;
    axi_release_edges = 0;
    fabric_reset();
    lane_next_valid = '0;
    lane_next_data = '0;
    next_req_credit = 1'b0;
    next_wb_credit = 1'b0;
    next_fill_valid = 1'b0;
    next_fill_tag = '0;
    next_fill_last = 1'b0;
    next_fill_data = '0;
    edge_now = 0;
    write_response_edge = 0;
    read_take_edge = 0;
    ports_started = 1'b1;

    // Both resets with the clocks running, in the resets run at exactly their minimum lengths
    if (test_name == "resets") begin
      repeat (16) @(negedge clk);
      axi_rst_n = 1'b1;
      repeat (16) @(negedge clk);
    end else begin
      repeat (40) @(negedge clk);
      axi_rst_n = 1'b1;
    end
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checks_on = 1'b1;

    check_fp_vectors();

    case (test_name)
      "workload": test_workload();
      "vertex": test_vertex();
      "latency": test_latency();
      "victim_latency": test_victim_latency();
      "random": test_random();
      "review": test_review();
      "ordering": test_ordering();
      "flush": test_flush();
      "resets": test_resets();
      "shift": test_shift();
      "sweep": test_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
