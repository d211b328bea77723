// Test sequences of vce_top_tb, included in the module

  //----------------------------------------------------------------------
  // Shared steps

  localparam logic [31:0] VALUE_ONE = 32'h3F80_0000;
  localparam logic [31:0] VALUE_2_24 = 32'h4B80_0000;
  localparam logic [31:0] VALUE_MINUS_2_24 = 32'hCB80_0000;
  localparam logic [31:0] VALUE_MINUS_4096 = 32'hC580_0000;
  localparam logic [31:0] VALUE_MINUS_512 = 32'hC400_0000;

  logic [99:0] fp_vectors [0:8191];

  // Bench FP32 operations against the reference model's vectors
  task automatic check_fp_vectors();
    int count;
    int mismatches;
    logic [31:0] result;
    for (int index = 0; index < 8192; index++)
      fp_vectors[index] = '0;
    $readmemh("tests/cases/bench_fp_vectors.hex", fp_vectors);
    count = int'(fp_vectors[0]);
    if (count < 1000 || count > 8191) begin
      fail("tests/cases/bench_fp_vectors.hex is missing or short");
      return;
    end
    mismatches = 0;
    for (int index = 1; index <= count; index++) begin
      result = reduce(fp_vectors[index][96], fp_vectors[index][95:64], fp_vectors[index][63:32]);
      if (result != fp_vectors[index][31:0]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("bench FP32 %s(%h, %h) = %h, reference model %h",
                         fp_vectors[index][96] ? "min" : "add", fp_vectors[index][95:64],
                         fp_vectors[index][63:32], result, fp_vectors[index][31:0]));
      end
    end
    $display("FP32 vectors: %0d checked, %0d mismatches", count, mismatches);
  endtask

  task automatic wait_requests(int count, int limit = 2000);
    longint start;
    start = cycle;
    while (requests.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d line requests are open, %0d expected", requests.size(), count));
        return;
      end
    end
  endtask

  // Lines reach the cache in the order given
  task automatic warm_in_order(logic [27:0] lines[$]);
    foreach (lines[index]) begin
      touch_line(index % LANES, lines[index]);
      wait_idle();
    end
  endtask

  task automatic warm_together(logic [27:0] lines[$]);
    foreach (lines[index])
      touch_line(index % LANES, lines[index]);
    wait_idle();
  endtask

  task automatic clear_counters();
    write_register(REG_UPDATES, 32'd0);
    write_register(REG_HITS, 32'd0);
    write_register(REG_MISSES, 32'd0);
    write_register(REG_WRITEBACKS, 32'd0);
  endtask

  function automatic int taken_between(longint first, longint last);
    int count;
    count = 0;
    foreach (taken_log[index])
      if (taken_log[index].at >= first && taken_log[index].at < last)
        count++;
    return count;
  endfunction

  function automatic longint taken_cycle(logic [31:0] vertex, logic [31:0] value);
    foreach (taken_log[index])
      if (taken_log[index].vertex == vertex && taken_log[index].value == value)
        return taken_log[index].at;
    return -1;
  endfunction

  function automatic int first_writeback_after(int mark, logic [27:0] line);
    for (int index = mark; index < writeback_log.size(); index++)
      if (writeback_log[index] == line)
        return index;
    return -1;
  endfunction

  //----------------------------------------------------------------------
  // Throughput on hits, spread evenly over the banks

  task automatic test_workload();
    logic [27:0] lines[$];
    logic [27:0] line;
    logic [31:0] count;
    longint start;
    longint window_start;
    longint window_end;
    real rate;
    int stream;

    // Eight lines in each bank, each in its own set
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 8; index++)
        lines.push_back(line_at(bank, 4 * index + bank, index + 1));
    warm_together(lines);
    clear_counters();

    // Lane i sends its k-th update to bank (i + k) mod 4, so the banks take one each every cycle
    stream = 1200;
    start = cycle + 8;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < stream; index++) begin
        line = lines[8 * ((lane + index) % BANKS) + index % 8];
        offer(lane, vertex_of(line, (index / 8) % 16), random_value(), (index == 0) ? start : 0);
      end
    end
    keep_taken_log = 1'b1;
    window_start = start + 100;
    window_end = window_start + 1000;
    wait (cycle == window_start);
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    wait (cycle == window_end);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    wait_idle();
    keep_taken_log = 1'b0;

    rate = real'(taken_between(window_start, window_end)) / real'(window_end - window_start);
    $display("FIGURE hit_updates_per_cycle %0.3f", rate);
    if (rate < 4.0)
      fail($sformatf("all-hit stream runs at %0.3f updates per cycle", rate));
    if (requests_seen != lines.size())
      fail($sformatf("the all-hit stream sent %0d line requests", requests_seen - lines.size()));

    read_register(REG_UPDATES, count);
    if (count != 32'(LANES * stream))
      fail($sformatf("UPDATES reads %0d, expected %0d", count, LANES * stream));
    read_register(REG_HITS, count);
    if (count != 32'(LANES * stream))
      fail($sformatf("HITS reads %0d, expected %0d", count, LANES * stream));
    expect_register(REG_MISSES, 0, "all-hit stream");
    flush_and_check("workload");
    expect_register(REG_WRITEBACKS, lines.size(), "lines written back by the flush");
  endtask

  //----------------------------------------------------------------------
  // Throughput on one vertex

  task automatic test_vertex();
    logic [27:0] lines[$];
    logic [31:0] vertex;
    logic [31:0] vertices[$];
    longint first;
    longint last;
    real rate;
    int total;

    lines.push_back(line_at(0, 3, 77));
    for (int bank = 0; bank < BANKS; bank++)
      lines.push_back(line_at(bank, 9, 78 + bank));
    warm_together(lines);
    vertex = vertex_of(lines[0], 5);

    // One lane, back to back
    keep_taken_log = 1'b1;
    total = 400;
    for (int index = 0; index < total; index++)
      offer(0, vertex, random_value());
    wait_lanes();
    first = -1;
    last = -1;
    begin
      int seen;
      seen = 0;
      foreach (taken_log[index]) begin
        if (taken_log[index].vertex == vertex) begin
          seen++;
          if (seen == 21)
            first = taken_log[index].at;
          if (seen == total - 20)
            last = taken_log[index].at;
        end
      end
    end
    rate = real'(total - 41) / real'(last - first);
    $display("FIGURE vertex_updates_per_cycle %0.4f", rate);
    if (rate < 0.333)
      fail($sformatf("one vertex runs at %0.4f updates per cycle", rate));
    taken_log.delete();

    // One vertex in each bank, one lane each
    for (int bank = 0; bank < BANKS; bank++)
      vertices.push_back(vertex_of(lines[bank + 1], bank));
    for (int index = 0; index < 150; index++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertices[lane], random_value());
    wait_lanes();
    first = taken_log[80].at;
    last = taken_log[taken_log.size() - 81].at;
    rate = real'(taken_log.size() - 161) / real'(last - first);
    $display("FIGURE bank_vertex_updates_per_cycle %0.4f", rate);
    taken_log.delete();
    keep_taken_log = 1'b0;

    // Every lane on one vertex, in lane order, then min
    for (int index = 0; index < 60; index++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertex, random_value());
    wait_idle();
    set_op(OP_MIN);
    for (int index = 0; index < 60; index++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertex, random_value());
    wait_idle();
    flush_and_check("vertex");
  endtask

  //----------------------------------------------------------------------
  // Miss latency without contention

  // One miss into a set with a free way in each bank from each lane
  task automatic invalid_way_latency(output int worst);
    logic [27:0] line;
    logic [31:0] value;
    longint taken;
    longint earlier;
    int latency;

    worst = 0;
    keep_taken_log = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        line = line_at(bank, 4 * lane + bank, 500 + 4 * bank + lane);
        value = random_value();
        earlier = requests_seen;
        offer(lane, vertex_of(line, lane), value, cycle + 3);
        wait_requests(1, 200);
        taken = taken_cycle(vertex_of(line, lane), value);
        if (requests_seen != earlier + 1 || last_request_line != line || taken < 0) begin
          fail($sformatf("miss of line %h does not give one request", line));
        end else begin
          latency = int'(last_request_cycle - taken);
          $display("miss latency bank %0d lane %0d: %0d cycles", bank, lane, latency);
          if (latency > worst)
            worst = latency;
        end
        wait_idle();
      end
    end
    keep_taken_log = 1'b0;
  endtask

  // The fifth line of a full set in each bank from each lane, so the victim is valid
  task automatic valid_victim_latency(output int worst, output int measured, output int over);
    logic [27:0] set_lines[$];
    logic [27:0] line;
    logic [31:0] value;
    longint taken;
    longint earlier;
    int mark;
    int latency;

    worst = 0;
    measured = 0;
    over = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_lines.delete();
        for (int way = 0; way < CACHE_WAYS; way++)
          set_lines.push_back(line_at(bank, 4 * lane + bank, 900 + 8 * (4 * bank + lane) + way));
        line = line_at(bank, 4 * lane + bank, 900 + 8 * (4 * bank + lane) + CACHE_WAYS);
        warm_in_order(set_lines);
        cycles(20);
        if (request_credits != REQUEST_CREDITS || writeback_credits != WRITEBACK_CREDITS
            || fill_credits != FILL_BEAT_CREDITS)
          fail($sformatf("bank %0d lane %0d: credits %0d, %0d and %0d before the fifth line", bank, lane,
                         request_credits, writeback_credits, fill_credits));

        value = random_value();
        earlier = requests_seen;
        mark = writeback_log.size();
        taken_log.delete();
        keep_taken_log = 1'b1;
        offer(lane, vertex_of(line, lane), value, cycle + 3);
        wait_requests(1, 200);
        taken = taken_cycle(vertex_of(line, lane), value);
        keep_taken_log = 1'b0;
        if (requests_seen != earlier + 1 || last_request_line != line || taken < 0) begin
          fail($sformatf("bank %0d lane %0d: the miss of line %h does not give one request for it", bank, lane,
                         line));
        end else begin
          latency = int'(last_request_cycle - taken);
          $display("victim latency bank %0d lane %0d: %0d cycles", bank, lane, latency);
          measured++;
          if (latency > 10)
            over++;
          if (latency > worst)
            worst = latency;
        end
        wait_idle();
        if (writeback_log.size() == mark)
          fail($sformatf("bank %0d lane %0d: the victim %h was not written back", bank, lane, set_lines[0]));
        else if (writeback_log.size() != mark + 1 || writeback_log[mark] != set_lines[0])
          fail($sformatf("bank %0d lane %0d: %0d lines written back, the first %h, expected only the victim %h",
                         bank, lane, writeback_log.size() - mark, writeback_log[mark], set_lines[0]));
      end
    end
  endtask

  // The fifth line of a full set right after a hit in another set of the bank.
  // Set 16 is filled first, so its four lines hold every way, and each case
  // hits one of them. One of the four cases then hits the way that the miss
  // evicts, whichever way that is.
  task automatic victim_after_hit_latency(output int worst);
    logic [27:0] hit_lines[$];
    logic [27:0] set_lines[$];
    logic [27:0] line;
    logic [31:0] value;
    longint taken;
    longint earlier;
    int mark;
    int latency;

    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      hit_lines.delete();
      for (int way = 0; way < CACHE_WAYS; way++)
        hit_lines.push_back(line_at(bank, 16, 1500 + 8 * bank + way));
      warm_in_order(hit_lines);

      for (int hit = 0; hit < CACHE_WAYS; hit++) begin
        set_lines.delete();
        for (int way = 0; way < CACHE_WAYS; way++)
          set_lines.push_back(line_at(bank, 17 + hit, 1600 + 8 * (4 * bank + hit) + way));
        line = line_at(bank, 17 + hit, 1600 + 8 * (4 * bank + hit) + CACHE_WAYS);
        warm_in_order(set_lines);

        // Last lookup before the miss
        earlier = requests_seen;
        touch_line(hit, hit_lines[hit]);
        wait_idle();
        if (requests_seen != earlier)
          fail($sformatf("bank %0d: the update of cached line %h made a line request", bank, hit_lines[hit]));
        cycles(20);
        if (request_credits != REQUEST_CREDITS || writeback_credits != WRITEBACK_CREDITS
            || fill_credits != FILL_BEAT_CREDITS)
          fail($sformatf("bank %0d hit %0d: credits %0d, %0d and %0d before the fifth line", bank, hit,
                         request_credits, writeback_credits, fill_credits));

        // Fifth line alone
        value = random_value();
        earlier = requests_seen;
        mark = writeback_log.size();
        taken_log.delete();
        keep_taken_log = 1'b1;
        offer(hit, vertex_of(line, hit), value, cycle + 3);
        wait_requests(1, 200);
        taken = taken_cycle(vertex_of(line, hit), value);
        keep_taken_log = 1'b0;
        if (requests_seen != earlier + 1 || last_request_line != line || taken < 0) begin
          fail($sformatf("bank %0d hit %0d: the miss of line %h does not give one request for it", bank, hit,
                         line));
        end else begin
          latency = int'(last_request_cycle - taken);
          $display("victim latency bank %0d after a hit on line %h: %0d cycles", bank, hit_lines[hit], latency);
          if (latency > 10)
            fail($sformatf("bank %0d: victim latency %0d cycles exceeds 10 when the last lookup hit line %h",
                           bank, latency, hit_lines[hit]));
          if (latency > worst)
            worst = latency;
        end
        wait_idle();
        if (writeback_log.size() == mark)
          fail($sformatf("bank %0d hit %0d: the victim %h was not written back", bank, hit, set_lines[0]));
        else if (writeback_log.size() != mark + 1 || writeback_log[mark] != set_lines[0])
          fail($sformatf("bank %0d hit %0d: %0d lines written back, the first %h, expected only the victim %h",
                         bank, hit, writeback_log.size() - mark, writeback_log[mark], set_lines[0]));
      end
    end
  endtask

  // The figure is the worst over both kinds of victim, with the cache emptied in between
  task automatic test_latency();
    int invalid_worst;
    int victim_worst;
    int after_hit_worst;
    int measured;
    int over;
    int worst;

    invalid_way_latency(invalid_worst);
    flush_and_check("latency, invalid ways");
    valid_victim_latency(victim_worst, measured, over);
    victim_after_hit_latency(after_hit_worst);
    if (after_hit_worst > victim_worst)
      victim_worst = after_hit_worst;
    worst = (victim_worst > invalid_worst) ? victim_worst : invalid_worst;
    $display("miss latency: %0d cycles worst with an invalid way, %0d with a valid victim", invalid_worst,
             victim_worst);
    $display("FIGURE miss_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("miss latency %0d cycles exceeds 10", worst));
    flush_and_check("latency, valid victims");
  endtask

  task automatic test_victim_latency();
    int worst;
    int measured;
    int over;

    valid_victim_latency(worst, measured, over);
    $display("FIGURE victim_latency_cycles %0d", worst);
    if (over > 0)
      fail($sformatf("victim latency over 10 cycles in %0d of %0d cases, worst %0d", over, measured, worst));
    flush_and_check("victim latency");
  endtask

  //----------------------------------------------------------------------
  // Random traffic from the reference model's files

  logic [95:0] stimulus [0:16383];
  logic [63:0] expected_words [0:8191];
  logic random_running;

  // Each channel in turn is held at zero credits, or its fills held back, for a while
  int holds_applied [3];

  task automatic random_holds(int period, int length_max);
    int channel;
    while (random_running) begin
      cycles(random_range(period / 2, period));
      if (!random_running)
        break;
      channel = (holds_applied[0] + holds_applied[1] + holds_applied[2]) % 3;
      holds_applied[channel]++;
      case (channel)
        0: hold_request_credit = 1'b1;
        1: hold_writeback_credit = 1'b1;
        default: hold_fill = 1'b1;
      endcase
      cycles(random_range(20, length_max));
      hold_request_credit = 1'b0;
      hold_writeback_credit = 1'b0;
      hold_fill = 1'b0;
    end
  endtask

  task automatic test_random();
    string stimulus_file;
    string expected_file;
    int count;
    int expected_count;
    int mismatches;
    int disagreements;
    int hold_period;
    int hold_length_max;
    logic [3:0] kind;
    logic [31:0] vertex;
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] actual;

    stimulus_file = $sformatf("tests/cases/random_%0d_stim.hex", seed);
    expected_file = $sformatf("tests/cases/random_%0d_expect.hex", seed);
    for (int index = 0; index < 16384; index++)
      stimulus[index] = '0;
    for (int index = 0; index < 8192; index++)
      expected_words[index] = '0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected_words);
    count = int'(stimulus[0]);
    expected_count = int'(expected_words[0]);
    if (count < 2 || count > 16383 || stimulus[count][95:92] != 4'hF || expected_count < 1
        || expected_count > 8191) begin
      fail($sformatf("cannot read %s and %s", stimulus_file, expected_file));
      return;
    end

    hold_period = 1000;
    hold_length_max = 100;
    holds_applied = '{0, 0, 0};
    random_running = 1'b1;
    for (int index = 1; index <= count; index++) begin
      kind = stimulus[index][95:92];
      if (kind == 4'h3) begin
        case (int'(stimulus[index][91:88]))
          0: fill_latency_min = int'(stimulus[index][31:0]);
          1: fill_latency_max = int'(stimulus[index][31:0]);
          2: request_credit_delay_max = int'(stimulus[index][31:0]);
          3: writeback_credit_delay_max = int'(stimulus[index][31:0]);
          4: hold_period = int'(stimulus[index][31:0]);
          5: hold_length_max = int'(stimulus[index][31:0]);
          6: lane_gap_percent = int'(stimulus[index][31:0]);
          default: interleave_percent = int'(stimulus[index][31:0]);
        endcase
      end else if (kind == 4'h1) begin
        if (index > 1 && stimulus[index-1][95:92] == 4'h3)
          fork
            random_holds(hold_period, hold_length_max);
          join_none
        offer(int'(stimulus[index][91:88]), stimulus[index][63:32], stimulus[index][31:0], 0,
              int'(stimulus[index][80]));
        // Keep the lane queues short, so the phases keep their order
        while (lanes_pending() > 64)
          @(posedge clk);
      end else if (kind == 4'h2) begin
        wait_lanes();
        if (index < count - 1)
          set_op(stimulus[index][80]);
      end
    end
    random_running = 1'b0;
    wait_idle(30000);
    flush_and_check($sformatf("random seed %0d", seed));

    // Memory and the bench's reference against the reference model
    mismatches = 0;
    disagreements = 0;
    for (int index = 1; index <= expected_count; index++) begin
      vertex = expected_words[index][63:32];
      value = expected_words[index][31:0];
      actual = memory_line(line_of(vertex))[32*vertex[3:0] +: 32];
      if (actual != value) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("vertex %h holds %h, the reference model gives %h", vertex, actual, value));
      end
      if (reference_word(vertex) != value)
        disagreements++;
    end
    if (disagreements > 0)
      fail($sformatf("the bench's reference differs from the reference model in %0d words", disagreements));
    $display("random seed %0d: %0d updates, %0d requests, %0d writebacks, %0d interleaved fill beats, %0d words checked",
             seed, taken_total, requests_seen, writebacks_seen, fill_interleaves, expected_count);
    $display("random seed %0d: held request credits %0d times, writeback credits %0d times, fills %0d times",
             seed, holds_applied[0], holds_applied[1], holds_applied[2]);

    expect_register(REG_UPDATES, 32'(taken_total), "updates since reset");
    expect_register(REG_MISSES, 32'(requests_seen), "line requests since reset");
    expect_register(REG_WRITEBACKS, 32'(writebacks_seen), "writebacks since reset");
    read_register(REG_HITS, hits);
    if (longint'(hits) > taken_total - requests_seen)
      fail($sformatf("HITS reads %0d, more than updates less misses", hits));
  endtask

  //----------------------------------------------------------------------
  // Design review cases

  // R1, same vertex at spacings 0 to 8 on add and min
  task automatic review_spacing();
    logic [27:0] lines[$];
    logic [31:0] vertex;
    logic [31:0] value;
    longint start;
    for (int op = 0; op < 2; op++)
      for (int spacing = 0; spacing <= 8; spacing++)
        lines.push_back(line_at(spacing % BANKS, spacing + 9 * op, 100 + 9 * op + spacing));
    warm_together(lines);

    for (int op = 0; op < 2; op++) begin
      set_op(op[0]);
      for (int spacing = 0; spacing <= 8; spacing++) begin
        // A pair on two lanes
        vertex = vertex_of(lines[9 * op + spacing], 0);
        start = cycle + 4;
        offer(0, vertex, op ? VALUE_MINUS_4096 : random_value(), start);
        offer((spacing == 0) ? 1 : 2, vertex, op ? VALUE_MINUS_512 : random_value(), start + spacing);
        wait_lanes();
        cycles(12);

        // A run of six at the same spacing
        vertex = vertex_of(lines[9 * op + spacing], 1);
        start = cycle + 4;
        for (int index = 0; index < 6; index++) begin
          value = op ? ((index == 0) ? VALUE_MINUS_4096 : VALUE_MINUS_512) : random_value();
          if (spacing == 0)
            offer(index % LANES, vertex, value, start);
          else
            offer(2 * (index % 2), vertex, value, start + index * spacing);
        end
        wait_lanes();
        cycles(12);
      end
      wait_idle();
    end
    set_op(OP_ADD);
  endtask

  // R2, one missing line at gaps 0 to 3, and the victim line just behind its eviction
  task automatic review_same_line();
    logic [27:0] line;
    logic [27:0] set_lines[$];
    logic [27:0] incoming;
    longint start;
    int mark;

    for (int gap = 0; gap <= 3; gap++) begin
      line = line_at(gap, 20 + gap, 200 + gap);
      start = cycle + 4;
      offer(0, vertex_of(line, 0), random_value(), start);
      offer(0, vertex_of(line, 4), random_value(), start + 1);
      offer(1, vertex_of(line, 1), random_value(), start + gap);
      offer(2, vertex_of(line, 2), random_value(), start + 2 * gap);
      offer(3, vertex_of(line, 0), random_value(), start + 3 * gap);
      wait_idle();
      if (line_requests[line] != 1)
        fail($sformatf("line %h at gap %0d was requested %0d times", line, gap, line_requests[line]));
    end

    for (int gap = 0; gap <= 3; gap++) begin
      set_lines.delete();
      for (int way = 0; way < CACHE_WAYS; way++)
        set_lines.push_back(line_at(gap, 24 + gap, 300 + 8 * gap + way));
      warm_in_order(set_lines);
      for (int way = 1; way < CACHE_WAYS; way++)
        offer(way, vertex_of(set_lines[way], 7), random_value());
      wait_idle();

      // The least recently used way holds set_lines[0]
      incoming = line_at(gap, 24 + gap, 300 + 8 * gap + 4);
      mark = writeback_log.size();
      start = cycle + 4;
      offer(0, vertex_of(incoming, 0), random_value(), start);
      offer(1, vertex_of(set_lines[0], 1), random_value(), start + gap);
      offer(2, vertex_of(set_lines[0], 2), random_value(), start + gap + 1);
      wait_idle();
      if (writeback_log.size() <= mark || writeback_log[mark] != set_lines[0])
        fail($sformatf("victim at gap %0d is not the least recently used line %h", gap, set_lines[0]));
      if (line_requests[set_lines[0]] != 2)
        fail($sformatf("evicted line %h was requested %0d times, expected 2", set_lines[0],
                       line_requests[set_lines[0]]));
    end
  endtask

  // R2, the same vertex again while its line is missing, at gaps 1 to 8 on one lane and on two
  task automatic review_same_vertex_pend();
    logic [31:0] vertex;
    longint start;
    for (int gap = 1; gap <= 8; gap++) begin
      for (int two_lanes = 0; two_lanes < 2; two_lanes++) begin
        vertex = vertex_of(line_at(gap % BANKS, 28 + two_lanes, 250 + gap), gap);
        start = cycle + 4;
        offer(0, vertex, random_value(), start);
        offer(two_lanes, vertex, random_value(), start + gap);
        wait_idle(2000);
      end
    end
  endtask

  // R3, more misses than MSHRs, more than four to one set, and a full pending-update buffer
  task automatic review_resources();
    logic [27:0] line;
    logic [27:0] hot;
    int earlier;
    int taken;

    hold_fill = 1'b1;
    for (int index = 0; index < MSHR_DEPTH + 4; index++)
      offer(index % LANES, vertex_of(line_at(1, index % 32, 400 + index), index % 16), random_value());
    cycles(300);
    if (requests.size() != MSHR_DEPTH)
      fail($sformatf("%0d misses of one bank are open, expected %0d", requests.size(), MSHR_DEPTH));
    hold_fill = 1'b0;
    wait_idle();

    hold_fill = 1'b1;
    for (int index = 0; index < 5; index++)
      offer(index % LANES, vertex_of(line_at(2, 29, 450 + index), index), random_value());
    cycles(150);
    if (requests.size() != CACHE_WAYS)
      fail($sformatf("%0d misses of one set are open, expected %0d", requests.size(), CACHE_WAYS));
    hold_fill = 1'b0;
    wait_idle();

    // One hot line while its fill is held back
    hot = line_at(3, 30, 470);
    earlier = int'(taken_total);
    hold_fill = 1'b1;
    for (int index = 0; index < 200; index++)
      offer(index % 3, vertex_of(hot, index % 16), random_value());
    cycles(500);
    taken = int'(taken_total) - earlier;
    $display("hot line: %0d of 200 updates taken with the fill held back", taken);
    if (taken >= 200)
      fail("the pending-update buffer never filled");
    hold_fill = 1'b0;
    wait_idle();
  endtask

  // R4, victims against older hits, and writeback credits at zero
  task automatic review_victims();
    logic [27:0] set_lines[$];
    logic [27:0] incoming[$];
    longint start;
    int mark;
    longint beats;

    for (int gap = 0; gap <= 3; gap++) begin
      set_lines.delete();
      for (int way = 0; way < CACHE_WAYS; way++)
        set_lines.push_back(line_at(0, 10 + gap, 600 + 8 * gap + way));
      warm_in_order(set_lines);

      // A hit on the least recently used way, then a miss to its set
      mark = writeback_log.size();
      start = cycle + 4;
      offer(0, vertex_of(set_lines[0], 3), random_value(), start);
      offer(1, vertex_of(line_at(0, 10 + gap, 600 + 8 * gap + 4), 3), random_value(), start + gap);
      wait_idle();
      if (writeback_log.size() <= mark || writeback_log[mark] != set_lines[1])
        fail($sformatf("after a hit on line %h the victim is not %h", set_lines[0], set_lines[1]));
    end

    // Three ways pinned by MSHRs, then a hit and a miss on the fourth
    set_lines.delete();
    for (int way = 0; way < CACHE_WAYS; way++)
      set_lines.push_back(line_at(1, 22, 700 + way));
    warm_in_order(set_lines);
    offer(0, vertex_of(set_lines[3], 0), random_value());
    wait_idle();
    hold_fill = 1'b1;
    for (int index = 0; index < 3; index++)
      offer(index, vertex_of(line_at(1, 22, 710 + index), 0), random_value());
    wait_requests(3);
    cycles(20);
    mark = writeback_log.size();
    start = cycle + 4;
    offer(0, vertex_of(set_lines[3], 9), random_value(), start);
    offer(1, vertex_of(line_at(1, 22, 720), 9), random_value(), start + 1);
    cycles(150);
    if (requests.size() != 4)
      fail($sformatf("%0d requests open with three ways pinned, expected 4", requests.size()));
    if (first_writeback_after(mark, set_lines[3]) < 0)
      fail($sformatf("the only free way, line %h, was not written back", set_lines[3]));
    hold_fill = 1'b0;
    wait_idle();

    // Writeback credits held at zero during misses with valid victims
    set_lines.delete();
    incoming.delete();
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < CACHE_WAYS; way++)
        set_lines.push_back(line_at(bank, 14, 800 + 8 * bank + way));
    warm_together(set_lines);
    hold_writeback_credit = 1'b1;
    beats = writeback_beats_seen;
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 2; index++)
        offer(bank, vertex_of(line_at(bank, 14, 840 + 8 * bank + index), 5), random_value());
    cycles(300);
    if (writeback_beats_seen - beats != WRITEBACK_CREDITS)
      note($sformatf("%0d writeback beats sent with credits held, %0d credits", writeback_beats_seen - beats,
                     WRITEBACK_CREDITS));
    hold_writeback_credit = 1'b0;
    wait_idle();
  endtask

  // R3, every MSHR of bank 0 active, the four newest owning the ways of set 27. Once the
  // oldest is free, an MSHR is available but no way is, so a fifth line of the set waits.
  task automatic review_newest_own_set();
    logic [27:0] lines[$];
    logic [27:0] fifth;

    for (int index = 0; index < MSHR_DEPTH; index++) begin
      if (index < MSHR_DEPTH - CACHE_WAYS)
        lines.push_back(line_at(0, index % 20, 480 + index));
      else
        lines.push_back(line_at(0, 27, 480 + index));
      hold_fill_line[lines[index]] = 1'b1;
      offer(0, vertex_of(lines[index], index % 16), random_value());
    end
    wait_requests(MSHR_DEPTH, 4000);

    hold_fill_line.delete(lines[0]);
    while (!line_state.exists(lines[0]) || line_state[lines[0]] != LINE_FILLED)
      @(posedge clk);
    cycles(60);
    fifth = line_at(0, 27, 480 + MSHR_DEPTH);
    offer(0, vertex_of(fifth, 2), random_value());
    cycles(150);
    if (line_requests.exists(fifth))
      fail($sformatf("line %h requested while every way of its set belongs to an active MSHR", fifth));
    hold_fill_line.delete();
    wait_idle();
  endtask

  task automatic test_review();
    watchdog_cycles = 40000;
    review_spacing();
    review_same_line();
    review_same_vertex_pend();
    review_resources();
    review_newest_own_set();
    review_victims();
    flush_and_check("review");
  endtask

  //----------------------------------------------------------------------
  // Ordering cases

  // Set a vertex to an exact value by cancelling it to +0 and adding the value
  task automatic set_vertex(int lane, logic [31:0] vertex, logic [31:0] value);
    offer(lane, vertex, reference_word(vertex) ^ 32'h8000_0000);
    wait_idle();
    offer(lane, vertex, value);
    wait_idle();
    if (reference_word(vertex) != value)
      fail($sformatf("vertex %h could not be set to %h", vertex, value));
  endtask

  // An older update for a bank waits behind a blocked head, and a younger one on another lane must not pass it
  task automatic ordering_crossbar(int blocked_lane, int other_lane);
    logic [27:0] line;
    logic [31:0] vertex;
    longint taken;
    longint start;

    line = line_at(0, 30 + blocked_lane % 2, 900 + blocked_lane);
    touch_line(0, line);
    wait_idle();
    vertex = vertex_of(line, 3);
    set_vertex(0, vertex, VALUE_ONE);

    // Bank 1 runs out of MSHRs
    hold_fill = 1'b1;
    for (int index = 0; index < MSHR_DEPTH; index++)
      offer(3 - (index % 2), vertex_of(line_at(1, index % 32, 920 + 40 * blocked_lane + index), 0), random_value());
    wait_requests(MSHR_DEPTH);
    wait_lanes();
    cycles(4);

    keep_taken_log = 1'b1;
    start = cycle + 3;
    offer(blocked_lane, vertex_of(line_at(1, 20, 960 + blocked_lane), 1), random_value(), start);
    offer(blocked_lane, vertex, VALUE_2_24, start + 1);
    taken = -1;
    while (taken < 0 && cycle < start + 100) begin
      @(posedge clk);
      taken = taken_cycle(vertex, VALUE_2_24);
    end
    if (taken < 0) begin
      note("the update behind the blocked head was not taken while the bank was blocked");
      wait_lanes();
      taken = taken_cycle(vertex, VALUE_2_24);
    end
    offer(other_lane, vertex, VALUE_MINUS_2_24, taken + 1);
    cycles(60);
    hold_fill = 1'b0;
    wait_idle();
    keep_taken_log = 1'b0;
    taken_log.delete();
    if (reference_word(vertex) != 32'h0)
      fail($sformatf("crossbar case: the bench expects %h, not +0", reference_word(vertex)));
  endtask

  // A line is read again only after the credit of its last writeback beat
  task automatic ordering_writeback_visibility();
    logic [27:0] set_lines[$];
    logic [27:0] line;
    logic [31:0] status;
    int requests_before;

    for (int way = 0; way < CACHE_WAYS; way++)
      set_lines.push_back(line_at(2, 7, 1000 + way));
    warm_in_order(set_lines);

    hold_writeback_last = 1'b1;
    offer(0, vertex_of(line_at(2, 7, 1004), 0), random_value());
    cycles(30);
    requests_before = line_requests[set_lines[0]];
    offer(1, vertex_of(set_lines[0], 2), random_value());
    cycles(150);
    if (line_requests[set_lines[0]] != requests_before)
      fail("line read again while the credit of its last writeback beat is held");
    hold_writeback_last = 1'b0;
    wait_idle();
    if (line_requests[set_lines[0]] != requests_before + 1)
      fail("the evicted line was not read again after its writeback");

    // Flush done waits for the last credit
    line = line_at(3, 7, 1010);
    touch_line(0, line);
    wait_idle();
    hold_writeback_last = 1'b1;
    start_flush();
    for (int poll = 0; poll < 20; poll++) begin
      cycles(10);
      read_register(REG_STATUS, status);
      if (status[1])
        fail("FLUSH_DONE while the credit of a last writeback beat is held");
    end
    hold_writeback_last = 1'b0;
    wait_flush_done();
    check_memory("flush after held writeback credits");
    write_register(REG_STATUS, 32'h2);
  endtask

  // Every lane streams the sixteen words of its own cached line
  task automatic ordering_line_streams();
    logic [27:0] lines[$];
    longint start;
    real rate;
    for (int lane = 0; lane < LANES; lane++)
      lines.push_back(line_at((lane + 1) % BANKS, 12 + lane, 1100 + lane));
    warm_together(lines);
    keep_taken_log = 1'b1;
    start = cycle + 8;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 320; index++)
        offer(lane, vertex_of(lines[lane], index % 16), random_value(), (index == 0) ? start : 0);
    wait_lanes();
    rate = real'(taken_between(start + 40, start + 300)) / 260.0;
    $display("FIGURE line_stream_updates_per_cycle %0.3f", rate);
    if (rate < 4.0)
      fail($sformatf("lanes streaming one line each run at %0.3f updates per cycle", rate));
    keep_taken_log = 1'b0;
    taken_log.delete();
    wait_idle();
  endtask

  // Hits at one per cycle into a set whose other three ways belong to active MSHRs. The lane
  // alternates between line A of that set and line X of another set of bank 2.
  task automatic ordering_pinned_set_stream();
    logic [27:0] set_lines[$];
    logic [27:0] line_x;
    longint start;
    real rate;

    for (int way = 0; way < CACHE_WAYS; way++)
      set_lines.push_back(line_at(2, 19, 1150 + way));
    warm_in_order(set_lines);
    line_x = line_at(2, 21, 1160);
    warm_in_order('{set_lines[0], line_x});

    // The three least recently used lines make way for misses that stay open
    for (int index = 0; index < 3; index++) begin
      hold_fill_line[line_at(2, 19, 1154 + index)] = 1'b1;
      offer(1, vertex_of(line_at(2, 19, 1154 + index), 0), random_value());
    end
    wait_requests(3);
    cycles(20);

    keep_taken_log = 1'b1;
    start = cycle + 8;
    for (int index = 0; index < 240; index++)
      offer(0, vertex_of((index % 2) ? line_x : set_lines[0], (index / 2) % 16), random_value(),
            (index == 0) ? start : 0);
    wait_lanes();
    rate = real'(taken_between(start + 20, start + 220)) / 200.0;
    $display("FIGURE pinned_set_updates_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("hits beside three owned ways run at %0.3f updates per cycle", rate));
    keep_taken_log = 1'b0;
    taken_log.delete();
    hold_fill_line.delete();
    wait_idle();
  endtask

  // Two chains of bank 0 fill back to back beside five held misses: line J with its miss
  // alone, then line S with five entries. One update of J and one of S follow the first
  // fill beat by six and seven cycles, which lands them between the fills and J's first
  // replay, so S's joins S's chain while it replays and J's joins J's chain after its first
  // pass. S's vertex 0 holds 1.0 and gets 2^24, -2^24 and, last, 1.0, so it ends at 1.0
  // only in that order. Every trial reuses the same two MSHRs, and the offsets are moved
  // by a cycle either way in later trials.
  task automatic ordering_back_to_back_chains();
    logic [27:0] held[$];
    logic [27:0] line_j;
    logic [27:0] line_s;
    longint beat;
    int shift;
    int interleave_before;

    for (int index = 0; index < 5; index++) begin
      held.push_back(line_at(0, 8 + index, 1340 + index));
      hold_fill_line[held[index]] = 1'b1;
      offer(0, vertex_of(held[index], 0), random_value());
    end
    wait_requests(5);
    interleave_before = interleave_percent;
    interleave_percent = 0;
    for (int trial = 0; trial < 8; trial++) begin
      shift = (trial / 2) % 3 - 1;
      line_j = line_at(0, 17, 1330 + trial);
      line_s = line_at(0, 18, 1330 + trial);
      preset_line(line_s, VALUE_ONE);
      hold_fill_line[line_j] = 1'b1;
      hold_fill_line[line_s] = 1'b1;
      offer(0, vertex_of(line_j, 1), random_value());
      offer(0, vertex_of(line_s, 0), VALUE_2_24);
      offer(0, vertex_of(line_s, 0), VALUE_MINUS_2_24);
      for (int word = 1; word < 4; word++)
        offer(0, vertex_of(line_s, word), random_value());
      wait_lanes();
      while (!line_requests.exists(line_j) || !line_requests.exists(line_s))
        @(posedge clk);
      cycles(20);

      fill_start_edge.delete(line_j);
      hold_fill_line.delete(line_j);
      hold_fill_line.delete(line_s);
      while (!fill_start_edge.exists(line_j))
        @(posedge clk);
      beat = fill_start_edge[line_j];
      offer(1, vertex_of(line_j, 2), random_value(), beat + 6 + shift);
      offer(2, vertex_of(line_s, 0), VALUE_ONE, beat + 7 + shift);
      wait_lanes();
      cycles(60);
      if (reference_word(vertex_of(line_s, 0)) != VALUE_ONE)
        fail($sformatf("chain case: the bench expects %h, not 1.0", reference_word(vertex_of(line_s, 0))));
    end
    interleave_percent = interleave_before;
    hold_fill_line.delete();
    wait_idle();
  endtask

  // The core reset also resets the fabric's port, and both ends restore their credits
  task automatic ordering_port_reset();
    logic [27:0] set_lines[$];
    longint earlier;

    hold_fill_second = 1'b1;
    for (int index = 0; index < 6; index++)
      offer(index % LANES, vertex_of(line_at(index % BANKS, 16 + index, 1200 + index), 0), random_value());
    wait_requests(6);
    cycles(20);
    hold_fill = 1'b1;
    core_reset();
    release_holds();
    cycles(10);

    // Eight requests leave on the restored credits, and no more
    hold_request_credit = 1'b1;
    earlier = requests_seen;
    for (int index = 0; index < 12; index++)
      offer(index % LANES, vertex_of(line_at(index % BANKS, 16 + index / 4, 1200 + index), 1), random_value());
    cycles(150);
    if (requests_seen - earlier != REQUEST_CREDITS)
      fail($sformatf("%0d requests sent on %0d restored credits", requests_seen - earlier, REQUEST_CREDITS));
    hold_request_credit = 1'b0;
    wait_idle();

    // With writeback credits held, evictions send the eight beats of the restored credits
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < CACHE_WAYS; way++)
        set_lines.push_back(line_at(bank, 26, 1300 + 8 * bank + way));
    warm_together(set_lines);
    hold_writeback_credit = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      offer(bank, vertex_of(line_at(bank, 26, 1340 + bank), 0), random_value());
    cycles(100);
    core_reset();
    release_holds();
    cycles(10);
    set_lines.delete();
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < CACHE_WAYS; way++)
        set_lines.push_back(line_at(bank, 27, 1400 + 8 * bank + way));
    warm_together(set_lines);
    hold_writeback_credit = 1'b1;
    earlier = writeback_beats_seen;
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 2; index++)
        offer(bank, vertex_of(line_at(bank, 27, 1440 + 8 * bank + index), 0), random_value());
    cycles(300);
    if (writeback_beats_seen - earlier != WRITEBACK_CREDITS)
      fail($sformatf("%0d writeback beats sent on %0d restored credits", writeback_beats_seen - earlier,
                     WRITEBACK_CREDITS));
    hold_writeback_credit = 1'b0;
    wait_idle();
  endtask

  // Protocol model counterexamples, in bank 0, set 0, with values of 1.0 on add
  localparam logic [27:0] LINE_A = 28'h000;
  localparam logic [27:0] LINE_B = 28'h0A0;
  localparam logic [27:0] LINE_C = 28'h140;
  localparam logic [27:0] LINE_D = 28'h1E0;
  localparam logic [27:0] LINE_E = 28'h220;
  localparam logic [27:0] LINE_F = 28'h280;
  localparam logic [27:0] LINE_G = 28'h360;

  // Memory of a line that the engine does not hold, with every word the same
  function automatic void preset_line(logic [27:0] line, logic [31:0] value);
    logic [511:0] words;
    for (int word = 0; word < 16; word++) begin
      words[32*word +: 32] = value;
      history.delete(vertex_of(line, word));
      history_floor.delete(vertex_of(line, word));
    end
    memory[line] = words;
    if (reference.exists(line))
      reference[line] = words;
  endfunction

  task automatic protocol_start();
    flush_and_check("before a protocol case");
    preset_line(LINE_A, 32'h42C8_0000);
    preset_line(LINE_B, 32'h4348_0000);
    preset_line(LINE_C, 32'h4396_0000);
    preset_line(LINE_D, 32'h43C8_0000);
    preset_line(LINE_E, 32'h43FA_0000);
    preset_line(LINE_F, 32'h4416_0000);
    preset_line(LINE_G, 32'h442F_0000);
  endtask

  task automatic expect_vertex(logic [27:0] line, logic [31:0] expected, string what);
    if (reference_word(vertex_of(line, 0)) != expected)
      fail($sformatf("%s: line %h word 0 is %h in the reference, expected %h", what, line,
                     reference_word(vertex_of(line, 0)), expected));
  endtask

  // Counterexample 1, updates keep arriving while the chain replays
  task automatic protocol_release_order();
    longint start;
    protocol_start();
    hold_fill = 1'b1;
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    wait_requests(1);
    for (int index = 0; index < 10; index++)
      offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    wait_lanes();
    cycles(10);
    start = cycle + 1;
    hold_fill = 1'b0;
    for (int index = 0; index < 20; index++)
      offer(0, vertex_of(LINE_A, 0), VALUE_ONE, start + index);
    wait_idle();
    expect_vertex(LINE_A, 32'h4303_0000, "protocol case 1");
  endtask

  // Counterexample 2, a miss to the set while the last replays of the least recently used line run
  task automatic protocol_release_victim(int delay);
    longint start;
    protocol_start();
    warm_together('{LINE_B, LINE_C, LINE_D});
    hold_fill = 1'b1;
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    wait_requests(1);
    for (int index = 0; index < 3; index++)
      offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    offer(1, vertex_of(LINE_B, 1), VALUE_ONE);
    offer(2, vertex_of(LINE_C, 1), VALUE_ONE);
    offer(3, vertex_of(LINE_D, 1), VALUE_ONE);
    wait_lanes();
    cycles(10);
    start = cycle + 1;
    hold_fill = 1'b0;
    offer(0, vertex_of(LINE_E, 0), VALUE_ONE, start + delay);
    wait_idle();
    expect_vertex(LINE_A, 32'h42D0_0000, "protocol case 2");
    expect_vertex(LINE_E, 32'h43FA_8000, "protocol case 2");
  endtask

  // Counterexample 3, the victim's own line misses right behind its eviction
  task automatic protocol_victim_order();
    longint start;
    protocol_start();
    warm_in_order('{LINE_A, LINE_B, LINE_C, LINE_D});
    hold_fill = 1'b1;
    offer(0, vertex_of(LINE_F, 0), VALUE_ONE);
    offer(0, vertex_of(LINE_G, 0), VALUE_ONE);
    wait_requests(2);
    cycles(20);
    start = cycle + 4;
    offer(0, vertex_of(LINE_D, 2), VALUE_ONE, start);
    offer(0, vertex_of(LINE_C, 2), VALUE_ONE, start + 1);
    offer(0, vertex_of(LINE_E, 0), VALUE_ONE, start + 2);
    offer(0, vertex_of(LINE_D, 0), VALUE_ONE, start + 3);
    cycles(100);
    hold_fill = 1'b0;
    wait_idle();
    expect_vertex(LINE_D, 32'h43C8_8000, "protocol case 3");
    expect_vertex(LINE_E, 32'h43FA_8000, "protocol case 3");
  endtask

  // Counterexample 4, an invalid way is taken ahead of a valid one
  task automatic protocol_invalid_first();
    int mark;
    int requests_a;
    protocol_start();
    requests_a = line_requests.exists(LINE_A) ? line_requests[LINE_A] : 0;
    touch_line(0, LINE_A, 0);
    wait_idle();
    mark = writeback_log.size();
    offer(0, vertex_of(LINE_E, 0), VALUE_ONE, cycle + 3);
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE, cycle + 4);
    wait_idle();
    if (first_writeback_after(mark, LINE_A) >= 0)
      fail("protocol case 4: line A written back although a way was invalid");
    if (line_requests[LINE_A] != requests_a + 1)
      fail($sformatf("protocol case 4: line A requested %0d times", line_requests[LINE_A] - requests_a));
    expect_vertex(LINE_A, 32'h42CA_0000, "protocol case 4");
  endtask

  // Counterexample 5, a request of an evicted line waits for the credit of its last beat
  task automatic protocol_hold_until_credit();
    protocol_start();
    warm_in_order('{LINE_A, LINE_B, LINE_C, LINE_D});
    hold_writeback_credit = 1'b1;
    offer(0, vertex_of(LINE_E, 0), VALUE_ONE);
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    cycles(50);
    hold_writeback_credit = 1'b0;
    wait_idle();
    expect_vertex(LINE_A, 32'h42CA_0000, "protocol case 5");
  endtask

  // Counterexample 6, flush done waits for every writeback credit, and only then do the lanes open
  task automatic protocol_flush_credit();
    logic [31:0] status;
    protocol_start();
    warm_together('{LINE_A, LINE_B});
    hold_writeback_credit = 1'b1;
    start_flush();
    flush_mark = cycle + 8;
    flush_ready_cycle = 0;
    flush_watch = 1'b1;
    offer(0, vertex_of(LINE_C, 0), VALUE_ONE);
    for (int poll = 0; poll < 10; poll++) begin
      cycles(10);
      read_register(REG_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("protocol case 6: STATUS %h with writeback credits held", status));
    end
    if (flush_ready_cycle != 0)
      fail("protocol case 6: up_ready rose with writeback credits held");
    hold_writeback_credit = 1'b0;
    wait_flush_done();
    flush_watch = 1'b0;
    wait_idle();
    write_register(REG_STATUS, 32'h2);
  endtask

  // Counterexample 7, the fabric drops the old session at a core reset
  task automatic protocol_port_reset();
    longint beats;
    protocol_start();
    hold_fill = 1'b1;
    hold_request_credit = 1'b1;
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    offer(1, vertex_of(LINE_B, 0), VALUE_ONE);
    wait_requests(2);
    cycles(10);
    core_reset();
    release_holds();
    cycles(8);
    beats = fill_beats_sent;
    offer(0, vertex_of(LINE_A, 0), VALUE_ONE);
    wait_idle();
    if (fill_beats_sent - beats != 2)
      fail($sformatf("protocol case 7: %0d fill beats for one request", fill_beats_sent - beats));
    expect_vertex(LINE_A, 32'h42CA_0000, "protocol case 7");
  endtask

  task automatic protocol_cases();
    protocol_release_order();
    for (int delay = 2; delay <= 12; delay += 2)
      protocol_release_victim(delay);
    protocol_victim_order();
    protocol_invalid_first();
    protocol_hold_until_credit();
    protocol_flush_credit();
    protocol_port_reset();
  endtask

  // Sums that depend on the order, since 1 + 2^24 rounds to 2^24 and 1 - 2^24 is exact
  task automatic ordering_lanes_and_chain();
    logic [27:0] line;
    logic [31:0] vertex;
    longint start;

    // Four lanes in one cycle on a cached vertex
    line = line_at(2, 11, 1050);
    touch_line(0, line);
    wait_idle();
    vertex = vertex_of(line, 4);
    set_vertex(0, vertex, VALUE_ONE);
    start = cycle + 4;
    for (int round = 0; round < 3; round++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertex, (lane % 2) ? VALUE_MINUS_2_24 : VALUE_2_24, start + round);
    wait_idle();
    if (reference_word(vertex) != 32'h0)
      fail($sformatf("lane order case: the bench expects %h, not +0", reference_word(vertex)));

    // The same pattern on a line whose fill is held, then while it replays
    line = line_at(3, 11, 1051);
    vertex = vertex_of(line, 4);
    preset_line(line, VALUE_ONE);
    hold_fill = 1'b1;
    start = cycle + 4;
    for (int round = 0; round < 6; round++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertex, (lane % 2) ? VALUE_MINUS_2_24 : VALUE_2_24, start + 3 * round);
    cycles(40);
    hold_fill = 1'b0;
    start = cycle + 1;
    for (int round = 0; round < 8; round++)
      for (int lane = 0; lane < LANES; lane++)
        offer(lane, vertex, (lane % 2) ? VALUE_MINUS_2_24 : VALUE_2_24, start + round);
    wait_idle();
    if (reference_word(vertex) != 32'h0)
      fail($sformatf("chain order case: the bench expects %h, not +0", reference_word(vertex)));
  endtask

  task automatic test_ordering();
    watchdog_cycles = 40000;
    ordering_crossbar(0, 1);
    ordering_crossbar(1, 2);
    ordering_lanes_and_chain();
    ordering_writeback_visibility();
    ordering_line_streams();
    ordering_pinned_set_stream();
    ordering_back_to_back_chains();
    ordering_port_reset();
    protocol_cases();
    flush_and_check("ordering");
  endtask

  //----------------------------------------------------------------------
  // Registers and flush

  task automatic expect_response(logic [2:0] response, logic [1:0] expected, string what);
    if (response != {1'b0, expected})
      fail($sformatf("%s answers %0d, expected %0d", what, response, expected));
  endtask

  // A second write waits while the first one's response is held
  task automatic axi_write_behind_response();
    int waited;
    axi_step();
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wdata = 32'h0;
    axi_wstrb = 4'b1111;
    axi_bready = 1'b0;
    waited = 0;
    forever begin
      settle();
      waited++;
      if ((axi_awready && axi_wready) || waited > 50)
        break;
      axi_step();
    end
    axi_step();
    axi_wdata = 32'h1;
    repeat (6) begin
      settle();
      if (axi_awready || axi_wready)
        fail("second write taken while the first response is held");
      axi_step();
    end
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      settle();
      waited++;
      if ((axi_awready && axi_wready) || waited > 50)
        break;
      axi_step();
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      axi_step();
      settle();
      waited++;
      if ((axi_bvalid && axi_bready) || waited > 50)
        break;
    end
    expect_register(REG_CTRL, 32'h1, "CTRL after two writes");
  endtask

  // STATUS.IDLE around one hit, read at every offset from the cycle that takes it. Once
  // IDLE has fallen it must stay 0 until the update is done, and then stay 1.
  task automatic idle_around_update(logic [27:0] line);
    int idle_at [int];
    logic [31:0] data;
    longint taken;
    int offset;
    int first;
    int phase;

    for (int trial = 0; trial < 64; trial++) begin
      wait_idle();
      axi_step();
      keep_taken_log = 1'b1;
      taken_log.delete();
      offer(0, vertex_of(line, 5), random_value(), cycle + 2 + trial % 2);
      cycles(trial / 2);
      read_register(REG_STATUS, data);
      wait_lanes();
      taken = taken_log[0].at;
      offset = int'(read_take_edge - taken);
      idle_at[offset] = data[2];
    end
    keep_taken_log = 1'b0;
    taken_log.delete();

    phase = 0;
    void'(idle_at.first(first));
    foreach (idle_at[offset]) begin
      if (offset > first && !idle_at.exists(offset - 1))
        fail($sformatf("IDLE was not read at offset %0d", offset - 1));
      if (phase == 0 && !idle_at[offset])
        phase = 1;
      else if (phase == 1 && idle_at[offset])
        phase = 2;
      else if (phase == 2 && !idle_at[offset])
        fail($sformatf("IDLE reads 0 at offset %0d after one update, having read 1 before", offset));
    end
    if (phase != 2)
      fail("IDLE never fell and rose again around one update");
  endtask

  task automatic test_flush();
    logic [31:0] data;
    logic [2:0] response;
    logic [27:0] lines[$];
    logic [27:0] line;
    logic [7:0] unmapped[5];
    longint start;

    watchdog_cycles = 30000;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 0, "CTRL after reset");
    expect_register(REG_FLUSH, 0, "FLUSH after reset");
    expect_register(REG_STATUS, 32'h4, "STATUS after reset");
    expect_register(REG_UPDATES, 0, "UPDATES after reset");
    expect_register(REG_HITS, 0, "HITS after reset");
    expect_register(REG_MISSES, 0, "MISSES after reset");
    expect_register(REG_WRITEBACKS, 0, "WRITEBACKS after reset");

    // Writes, byte strobes and address bits 1 and 0
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h1, "CTRL after writing all ones");
    write_register(REG_CTRL, 32'h0, 4'b1110);
    expect_register(REG_CTRL, 32'h1, "CTRL after a write without strobe 0");
    write_register(REG_CTRL | 8'h3, 32'h0, 4'b0001);
    expect_register(REG_CTRL | 8'h2, 32'h0, "CTRL after a write with address bits 1 and 0 set");
    expect_register(REG_ID | 8'h1, ID_VALUE, "ID with address bit 0 set");
    write_register(REG_FLUSH, 32'h1, 4'b0010);
    expect_register(REG_STATUS, 32'h4, "STATUS after a FLUSH write without strobe 0");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h4, "STATUS after writing all ones while idle");

    // Unmapped offsets
    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};
    foreach (unmapped[index]) begin
      logic [7:0] address;
      address = unmapped[index];
      axi_write(address, 32'hFFFF_FFFF, response);
      expect_response(response, RESP_SLVERR, $sformatf("write of unmapped %h", address));
      axi_read(address, data, response);
      expect_response(response, RESP_SLVERR, $sformatf("read of unmapped %h", address));
      if (data != 0)
        fail($sformatf("read of unmapped %h returns %h", address, data));
    end
    expect_register(REG_CTRL, 0, "CTRL after unmapped writes");
    expect_register(REG_STATUS, 32'h4, "STATUS after unmapped writes");

    // A second write waits while the first response is held
    axi_write(REG_CTRL, 32'h1, response, 4'b1111, 6);
    expect_response(response, RESP_OKAY, "write with a late bready");
    axi_write_behind_response();
    axi_read(REG_CTRL, data, response, 5);
    expect_response(response, RESP_OKAY, "read with a late rready");
    if (data != 1)
      fail($sformatf("CTRL reads %h with a late rready", data));
    write_register(REG_CTRL, 32'h0);

    // Counters and their clears
    for (int index = 0; index < 8; index++)
      lines.push_back(line_at(index % BANKS, 2 + index, 1500 + index));
    warm_together(lines);
    for (int index = 0; index < 8; index++)
      offer(index % LANES, vertex_of(lines[index], 4), random_value());
    wait_idle();
    expect_register(REG_UPDATES, 16, "UPDATES");
    expect_register(REG_HITS, 8, "HITS");
    expect_register(REG_MISSES, 8, "MISSES");
    expect_register(REG_WRITEBACKS, 0, "WRITEBACKS");
    write_register(REG_UPDATES, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_UPDATES, 16, "UPDATES after a write without strobe 0");
    write_register(REG_UPDATES, 32'h0, 4'b0001);
    expect_register(REG_UPDATES, 0, "UPDATES after a clear");
    write_register(REG_HITS, 32'h0);
    expect_register(REG_HITS, 0, "HITS after a clear");
    expect_register(REG_MISSES, 8, "MISSES after clearing other counters");
    write_register(REG_MISSES, 32'h0);
    expect_register(REG_MISSES, 0, "MISSES after a clear");

    idle_around_update(lines[1]);

    // CTRL.OP applies from the second cycle after the write response
    line = lines[0];
    write_register(REG_CTRL, 32'h1);
    offer(1, vertex_of(line, 6), random_value(), write_response_edge + 2, OP_MIN);
    ctrl_op = OP_MIN;
    wait_idle();
    set_op(OP_ADD);

    // Flush with misses outstanding and writeback credits held
    hold_fill = 1'b1;
    for (int index = 0; index < 6; index++)
      offer(index % LANES, vertex_of(line_at(index % BANKS, 8 + index, 1600 + index), 1), random_value());
    wait_requests(6);
    for (int index = 0; index < 8; index++)
      offer(index % LANES, vertex_of(lines[index], 8), random_value());
    cycles(6);
    start_flush();
    flush_mark = cycle + 8;
    flush_ready_cycle = 0;
    flush_watch = 1'b1;
    // These wait for the end of the flush, so they are not in its image
    for (int index = 0; index < 4; index++) begin
      offer(index, vertex_of(lines[index], 9), random_value());
      skip_vertex[vertex_of(lines[index], 9)] = 1'b1;
    end
    expect_register(REG_FLUSH, 32'h1, "FLUSH while the flush runs");
    start = cycle;
    read_register(REG_STATUS, data);
    if (data[2:0] != 3'b001)
      fail($sformatf("STATUS %h while the flush waits for fills", data));
    start_flush();
    write_register(REG_CTRL, 32'h1);
    ctrl_op = OP_MIN;
    hold_writeback_credit = 1'b1;
    hold_fill = 1'b0;
    cycles(200);
    start = cycle;
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("STATUS %h while writeback credits are held", data));
    if (flush_ready_cycle != 0 && flush_ready_cycle <= start)
      fail($sformatf("up_ready rose at cycle %0d during the flush", flush_ready_cycle));
    hold_writeback_credit = 1'b0;
    wait_flush_done();
    flush_watch = 1'b0;
    check_memory("flush with misses outstanding");
    skip_vertex.delete();
    expect_register(REG_FLUSH, 0, "FLUSH after the flush");
    read_register(REG_WRITEBACKS, data);
    if (data != 32'(writebacks_seen))
      fail($sformatf("WRITEBACKS reads %0d, %0d lines were written back", data, writebacks_seen));
    expect_register(REG_CTRL, 1, "CTRL written during the flush");
    write_register(REG_WRITEBACKS, 32'h0, 4'b1110);
    expect_register(REG_WRITEBACKS, 32'(writebacks_seen), "WRITEBACKS after a write without strobe 0");
    write_register(REG_WRITEBACKS, 32'h0);
    expect_register(REG_WRITEBACKS, 0, "WRITEBACKS after a clear");

    // Updates queued during the flush are taken afterwards as min, and every line misses again
    wait_idle();
    write_register(REG_MISSES, 32'h0);
    for (int index = 4; index < 8; index++)
      offer(index % LANES, vertex_of(lines[index], 10), random_value());
    wait_idle();
    expect_register(REG_MISSES, 4, "misses after a flush");

    // The next flush start clears FLUSH_DONE
    read_register(REG_STATUS, data);
    if (!data[1])
      fail($sformatf("STATUS %h: FLUSH_DONE was cleared earlier the next flush", data));
    hold_writeback_credit = 1'b1;
    start_flush();
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("STATUS %h after a second flush starts", data));
    hold_writeback_credit = 1'b0;
    wait_flush_done();
    check_memory("second flush");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h6, "STATUS after writing 1 to FLUSH_BUSY");
    write_register(REG_STATUS, 32'h2, 4'b1110);
    expect_register(REG_STATUS, 32'h6, "STATUS after a clear without strobe 0");
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h4, "STATUS after clearing FLUSH_DONE");

    // Flush of an empty cache
    set_op(OP_ADD);
    flush_and_check("empty flush");
    touch_line(0, line_at(0, 31, 1700));
    flush_and_check("flush");
  endtask

  //----------------------------------------------------------------------
  // Resets

  // Background traffic with misses and hits over a small set of lines
  task automatic traffic(int count, int first_index);
    for (int index = 0; index < count; index++) begin
      int lane;
      int bank;
      lane = random_range(0, LANES - 1);
      bank = random_range(0, BANKS - 1);
      offer(lane, vertex_of(line_at(bank, random_range(0, 3), first_index + random_range(0, 5)),
                            4 * lane + random_range(0, 3)), random_value());
    end
  endtask

  // Every lane offers an update when the core reset ends, and each is taken within five edges
  task automatic open_lanes(output longint released);
    for (int lane = 0; lane < LANES; lane++)
      first_taken_cycle[lane] = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_offered[lane])
        lane_queue[lane].push_front('{vertex: vertex_of(line_at(lane, 6, 2600 + lane), 2),
                                      value: random_value(), at: 0, op: -1});
    released = cycle;
  endtask

  task automatic check_first_updates(longint released);
    while (cycle < released + 6)
      @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (first_taken_cycle[lane] <= released || first_taken_cycle[lane] > released + 5)
        fail($sformatf("lane %0d: first update after the core reset not taken within five edges", lane));
  endtask

  // An AXI access right after the reset is taken within four AXI edges
  task automatic check_first_access(string what);
    logic [31:0] data;
    logic [2:0] response;
    longint start;
    start = cycle;
    axi_read(REG_CTRL, data, response);
    if (response != {1'b0, RESP_OKAY} || cycle > start + 12)
      fail($sformatf("%s: first AXI read ends %0d cycles after the reset", what, cycle - start));
  endtask

  // A read of ID and a write of CTRL with its present value, both offered from the falling
  // edge at which the later reset ends. Each must be taken by the fifth AXI edge after it
  // and answered at the next.
  task automatic first_axi_accesses(string what);
    int edges;
    int read_edge;
    int write_edge;
    logic read_answered;
    logic write_answered;

    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wdata = {31'd0, ctrl_op};
    axi_wstrb = 4'b1111;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    edges = 0;
    read_edge = -1;
    write_edge = -1;
    read_answered = 1'b0;
    write_answered = 1'b0;
    while (!(read_answered && write_answered) && edges < 12) begin
      settle();
      if (clk_axi_phase) begin
        edges++;
        if (read_edge > 0 && edges == read_edge + 1) begin
          read_answered = 1'b1;
          if (!axi_rvalid || axi_rdata != ID_VALUE || axi_rresp != RESP_OKAY)
            fail($sformatf("%s: first read gives valid %b, data %h", what, axi_rvalid, axi_rdata));
        end
        if (write_edge > 0 && edges == write_edge + 1) begin
          write_answered = 1'b1;
          if (!axi_bvalid || axi_bresp != RESP_OKAY)
            fail($sformatf("%s: first write gives valid %b, response %0d", what, axi_bvalid, axi_bresp));
        end
        if (axi_arvalid && axi_arready)
          read_edge = edges;
        if (axi_awvalid && axi_wvalid && axi_awready && axi_wready)
          write_edge = edges;
      end
      @(negedge clk);
      if (read_edge > 0)
        axi_arvalid = 1'b0;
      if (write_edge > 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (read_edge < 0 || read_edge > 5 || write_edge < 0 || write_edge > 5)
      fail($sformatf("%s: read taken at AXI edge %0d and write at %0d after the reset", what, read_edge,
                     write_edge));
  endtask

  task automatic axi_reset(int length = 16);
    axi_abort = 1'b1;
    @(negedge clk);
    axi_rst_n = 1'b0;
    ctrl_op = OP_ADD;
    repeat (length) @(negedge clk);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // Resets at their minimum lengths: kind 0 the core reset, 1 the AXI reset, 2 both, with the
  // AXI reset asserted axi_start cycles after the core reset. Returns at the falling edge where
  // the later one ends, with the lanes offering updates from the end of the core reset.
  task automatic apply_reset(int kind, output longint released, input int axi_start = 0,
                             input logic offer_lanes = 1'b1);
    int count;
    released = -1;
    case (kind)
      0: begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
        if (offer_lanes)
          open_lanes(released);
      end
      1: axi_reset();
      default: begin
        count = 0;
        @(negedge clk);
        rst_n = 1'b0;
        forever begin
          if (count == axi_start) begin
            axi_abort = 1'b1;
            axi_rst_n = 1'b0;
            ctrl_op = OP_ADD;
          end
          if (count == 32) begin
            rst_n = 1'b1;
            if (offer_lanes)
              open_lanes(released);
          end
          if (count == axi_start + 16)
            axi_rst_n = 1'b1;
          if (rst_n && axi_rst_n)
            break;
          @(negedge clk);
          count++;
        end
        axi_abort = 1'b0;
      end
    endcase
  endtask

  // Each reset alone in mid-traffic. CTRL keeps its value through a core reset.
  task automatic reset_core_alone();
    longint released;
    longint taken_at_release;
    logic [31:0] data;

    set_op(OP_MIN);
    traffic(300, 1800);
    cycles(40);
    if (lanes_pending() == 0)
      fail("the core reset does not meet traffic at the lanes");
    apply_reset(0, released);
    taken_at_release = taken_total;
    first_axi_accesses("core reset alone");
    check_first_updates(released);
    expect_register(REG_CTRL, 1, "CTRL after a core reset");
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS %h after a core reset", data));
    wait_idle();
    expect_register(REG_UPDATES, 32'(taken_total - taken_at_release), "UPDATES after a core reset");
    set_op(OP_ADD);
  endtask

  task automatic reset_axi_alone();
    logic [31:0] data;
    logic [2:0] response;

    // Traffic continues through an AXI reset that ends a read
    traffic(400, 2000);
    cycles(50);
    fork
      axi_read(REG_STATUS, data, response);
      begin
        cycles(3);
        axi_reset();
      end
    join
    check_first_access("AXI reset alone");
    wait_idle();

    // CTRL returns to add
    set_op(OP_MIN);
    axi_reset();
    first_axi_accesses("AXI reset after CTRL.OP = 1");
    expect_register(REG_CTRL, 0, "CTRL after an AXI reset");
    traffic(100, 2000);
    wait_idle();

    // A flush keeps running through an AXI reset
    traffic(40, 2000);
    wait_lanes();
    hold_writeback_credit = 1'b1;
    start_flush();
    axi_reset();
    hold_writeback_credit = 1'b0;
    wait_flush_done();
    check_memory("flush through an AXI reset");
    write_register(REG_STATUS, 32'h2);
  endtask

  // Core reset during a flush abandons it
  task automatic reset_during_flush();
    logic [31:0] data;
    traffic(60, 2100);
    wait_lanes();
    hold_fill = 1'b1;
    traffic(20, 2200);
    cycles(30);
    start_flush();
    cycles(10);
    core_reset();
    release_holds();
    cycles(6);
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS %h after a core reset during a flush", data));
    expect_register(REG_FLUSH, 32'h0, "FLUSH after a core reset during a flush");
    wait_idle();
  endtask

  // Accesses at the lanes and the AXI ports from the first cycle after each reset ends
  task automatic reset_first_cycle();
    longint released;
    int kinds[4];
    int starts[4];
    kinds = '{0, 1, 2, 2};
    starts = '{0, 0, 8, 24};
    foreach (kinds[variant]) begin
      traffic(80, 2400);
      cycles(random_range(10, 40));
      apply_reset(kinds[variant], released, starts[variant]);
      first_axi_accesses($sformatf("reset kind %0d, AXI reset from cycle %0d", kinds[variant], starts[variant]));
      if (released >= 0)
        check_first_updates(released);
      wait_idle();
    end
  endtask

  // Resets at their minimum lengths, alone and together, from random points of random
  // traffic with a credit or fill hold and at times a flush running. CTRL.OP is 1 only
  // before a core reset alone, because the cycle in which an AXI reset reaches the lanes
  // is not given.
  task automatic reset_random_starts();
    longint released;
    logic [31:0] data;
    logic op;
    logic flushing;
    int kind;

    for (int round = 0; round < 8; round++) begin
      kind = random_range(0, 3);
      op = (kind == 0) && random_percent(50);
      set_op(op);
      traffic(random_range(40, 200), 2450 + 4 * round);
      case (random_range(0, 3))
        0: hold_request_credit = 1'b1;
        1: hold_writeback_credit = 1'b1;
        2: hold_fill = 1'b1;
        default: ;
      endcase
      cycles(random_range(5, 100));
      flushing = random_percent(30);
      if (flushing) begin
        start_flush();
        cycles(random_range(0, 30));
      end
      if (kind == 3)
        apply_reset(2, released, random_range(17, 28));
      else
        apply_reset(kind, released, random_range(0, 16));
      first_axi_accesses($sformatf("random start %0d, reset kind %0d", round, kind));
      if (released >= 0)
        check_first_updates(released);
      release_holds();
      expect_register(REG_CTRL, (kind == 0) ? 32'(op) : 32'h0, "CTRL after a reset from a random start");
      if (kind == 1) begin
        if (flushing)
          wait_flush_done();
        write_register(REG_STATUS, 32'h2);
      end else begin
        read_register(REG_STATUS, data);
        if (data[1:0] != 2'b00)
          fail($sformatf("STATUS %h after a core reset from a random start", data));
      end
      wait_idle();
    end
    set_op(OP_ADD);
  endtask

  // Every reset kind in each cycle of transfers between the AXI and core domains: CTRL into
  // the core, STATUS and UPDATES out of it, and a counter clear and a flush start into it.
  // The lanes are empty, so no update depends on when the CTRL write lands.
  task automatic reset_in_transfers();
    logic [31:0] data;
    logic [2:0] response;
    longint released;

    for (int transfer = 0; transfer < 5; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 10; offset++) begin
          if (transfer == 0)
            set_op(OP_MIN);
          traffic(random_range(10, 40), 2300 + 16 * (offset % 8));
          wait_lanes();
          cycles(random_range(0, 20));
          axi_step();
          fork
            begin
              case (transfer)
                0: axi_write(REG_CTRL, 32'h0, response);
                1: axi_read(REG_STATUS, data, response);
                2: axi_write(REG_MISSES, 32'h0, response);
                3: axi_write(REG_FLUSH, 32'h1, response);
                default: axi_read(REG_UPDATES, data, response);
              endcase
              if (kind == 0 && response == RESP_LOST)
                fail($sformatf("core reset at offset %0d loses AXI transfer %0d", offset, transfer));
            end
            begin
              cycles(offset);
              apply_reset(kind, released, 0, 1'b0);
            end
          join
          ctrl_op = OP_ADD;
          check_first_access($sformatf("reset kind %0d at offset %0d of transfer %0d", kind, offset, transfer));
          if (transfer == 0)
            expect_register(REG_CTRL, 0, $sformatf("CTRL after reset kind %0d at offset %0d of its write",
                                                   kind, offset));
          if (transfer == 3) begin
            read_register(REG_STATUS, data);
            if (data[0])
              wait_flush_done();
            write_register(REG_STATUS, 32'h2);
          end
          wait_idle();
        end
      end
    end
  endtask

  // Both resets at their minimum lengths, aligned and staggered
  task automatic reset_together();
    longint released;
    for (int stagger = 0; stagger < 3; stagger++) begin
      traffic(200, 2500);
      cycles(random_range(20, 120));
      fork
        case (stagger)
          0: both_resets(32, 16);
          1: both_resets(32, 32);
          default: both_resets(32, 40);
        endcase
        begin
          repeat (33) @(negedge clk);
          open_lanes(released);
        end
      join
      check_first_updates(released);
      check_first_access($sformatf("both resets, stagger %0d", stagger));
      expect_register(REG_CTRL, 0, "CTRL after both resets");
      wait_idle();
    end
  endtask

  task automatic test_resets();
    watchdog_cycles = 100000;
    reset_core_alone();
    reset_axi_alone();
    reset_during_flush();
    reset_first_cycle();
    reset_random_starts();
    reset_in_transfers();
    reset_together();
    flush_and_check("resets");
  endtask

  //----------------------------------------------------------------------
  // Scan shift, then normal operation after reset

  // Scan data through the top's own chains, shifting without capture. Each chain must
  // return scan_in after some fixed number of shift periods, and scan_out may change
  // only on shift_top, so it holds from 4 ns into one period until after the next edge.
  // A stitched chain may return scan_in inverted, because the kit's scan flops have only
  // QN, so either polarity counts as long as it holds for the whole run.
  logic [TOP_OWN_SCAN_CHAINS-1:0] shift_inputs[$];
  logic [TOP_OWN_SCAN_CHAINS-1:0] shift_early[$];
  logic [TOP_OWN_SCAN_CHAINS-1:0] shift_late[$];

  function automatic int shift_latency(int chain);
    int periods;
    logic matched;
    logic inverted;
    periods = shift_late.size();
    for (int latency = 0; latency + 64 < periods; latency++) begin
      matched = 1'b1;
      inverted = 1'b1;
      for (int period = latency + 1; period < periods && (matched || inverted); period++) begin
        if (shift_late[period][chain] !== shift_inputs[period-1-latency][chain])
          matched = 1'b0;
        if (shift_late[period][chain] !== ~shift_inputs[period-1-latency][chain])
          inverted = 1'b0;
      end
      if (matched || inverted)
        return latency;
    end
    return -1;
  endfunction

  task automatic shift_path_check();
    int latency [TOP_OWN_SCAN_CHAINS];
    logic locked;

    shift_inputs.delete();
    shift_early.delete();
    shift_late.delete();
    locked = 1'b0;
    while (!locked && shift_inputs.size() < 960) begin
      for (int period = 0; period < 120; period++) begin
        @(posedge scan_clk);
        #(period_ns / 4.0);
        shift_early.push_back(scan_out[TOP_OWN_SCAN_CHAINS-1:0]);
        #(period_ns * 2.95);
        shift_late.push_back(scan_out[TOP_OWN_SCAN_CHAINS-1:0]);
        scan_in = SCAN_CHAINS'({random_word(), random_word()});
        scan_en = 1'b1;
        shift_inputs.push_back(scan_in[TOP_OWN_SCAN_CHAINS-1:0]);
      end
      locked = 1'b1;
      for (int chain = 0; chain < TOP_OWN_SCAN_CHAINS; chain++) begin
        latency[chain] = shift_latency(chain);
        if (latency[chain] < 0)
          locked = 1'b0;
      end
    end

    for (int chain = 0; chain < TOP_OWN_SCAN_CHAINS; chain++) begin
      if (latency[chain] < 0) begin
        fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d shift periods", chain, chain,
                       shift_inputs.size()));
        continue;
      end
      for (int period = latency[chain] + 2; period < shift_early.size(); period++)
        if (shift_early[period][chain] != shift_late[period-1][chain]) begin
          fail($sformatf("scan_out[%0d] changed between 4 ns into shift period %0d and the next shift_top edge",
                         chain, period - 1));
          break;
        end
    end
    $display("scan path: top chains return scan_in after %0d shift periods", latency[0]);
  endtask

  // AXI4-Lite in capture periods. In test mode clk_axi must take every shift_top edge, so
  // with scan_en low each handshake step shows exactly one shift period after the one
  // before. We sample 4 ns after the scan_clk edge, clear of every shift_top edge, and
  // drive the next inputs there.
  typedef struct packed {
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;
  } axi_outputs_t;

  axi_outputs_t capture_outputs;
  string capture_label;

  function automatic axi_outputs_t axi_outputs();
    return '{awready: axi_awready, wready: axi_wready, bvalid: axi_bvalid, bresp: axi_bresp,
             arready: axi_arready, rvalid: axi_rvalid, rresp: axi_rresp, rdata: axi_rdata};
  endfunction

  // The outputs must not move between 4 ns into a period and the next shift_top edge
  task automatic capture_period();
    axi_outputs_t early;
    @(posedge scan_clk);
    #(period_ns / 4.0);
    early = axi_outputs();
    if (early !== capture_outputs)
      fail($sformatf("%s: AXI outputs changed from %h to %h before the shift_top edge", capture_label,
                     capture_outputs, early));
    #(period_ns * 2.95);
    capture_outputs = axi_outputs();
  endtask

  task automatic capture_write(logic [7:0] address, logic [31:0] data, output logic good);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'b0001;
    axi_bready = 1'b0;
    capture_period();
    good = {capture_outputs.awready, capture_outputs.wready, capture_outputs.bvalid} === 3'b110;
    if (!good)
      fail($sformatf("%s: write of %h, one shift period on awready %b wready %b bvalid %b, expected 1 1 0",
                     capture_label, address, capture_outputs.awready, capture_outputs.wready,
                     capture_outputs.bvalid));
    if (good) begin
      capture_period();
      good = {capture_outputs.awready, capture_outputs.bvalid, capture_outputs.bresp} === {2'b01, RESP_OKAY};
      if (!good)
        fail($sformatf("%s: write of %h, two shift periods on awready %b bvalid %b bresp %0d, expected 0 1 0",
                       capture_label, address, capture_outputs.awready, capture_outputs.bvalid,
                       capture_outputs.bresp));
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    capture_period();
    if (good && capture_outputs.bvalid !== 1'b0) begin
      fail($sformatf("%s: write of %h, bvalid still high a shift period after bready", capture_label, address));
      good = 1'b0;
    end
    axi_bready = 1'b0;
  endtask

  task automatic capture_read(logic [7:0] address, logic [31:0] expected, output logic good);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b0;
    capture_period();
    good = {capture_outputs.arready, capture_outputs.rvalid} === 2'b10;
    if (!good)
      fail($sformatf("%s: read of %h, one shift period on arready %b rvalid %b, expected 1 0", capture_label,
                     address, capture_outputs.arready, capture_outputs.rvalid));
    if (good) begin
      capture_period();
      good = {capture_outputs.arready, capture_outputs.rvalid, capture_outputs.rresp, capture_outputs.rdata}
             === {2'b01, RESP_OKAY, expected};
      if (!good)
        fail($sformatf("%s: read of %h, two shift periods on arready %b rvalid %b rresp %0d rdata %h, expected 0 1 0 %h",
                       capture_label, address, capture_outputs.arready, capture_outputs.rvalid,
                       capture_outputs.rresp, capture_outputs.rdata, expected));
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    capture_period();
    if (good && capture_outputs.rvalid !== 1'b0) begin
      fail($sformatf("%s: read of %h, rvalid still high a shift period after rready", capture_label, address));
      good = 1'b0;
    end
    axi_rready = 1'b0;
  endtask

  // The AXI gate's latch closes on shift_top, 0.625 ns after the aligned edge, when
  // clk_axi_phase changes. Both phases are run, so neither way of reading that race
  // hides a gate that follows clk_axi_phase in capture.
  task automatic capture_axi(logic phase);
    logic good;

    // The scan clock starts at the next rising clk edge, and clk_axi_phase is phase in the cycle after it
    do
      @(negedge clk);
    while (clk_axi_phase != !phase);
    scan_clock_on = 1'b1;
    capture_label = $sformatf("capture with clk_axi_phase %0d in the clk cycle from the aligned edge", phase);
    @(posedge scan_clk);
    #(period_ns * 3.2);
    capture_outputs = axi_outputs();
    if ({capture_outputs.awready, capture_outputs.arready, capture_outputs.bvalid, capture_outputs.rvalid} !== 4'b0)
      fail($sformatf("%s: AXI outputs %h with no transfer open", capture_label, capture_outputs));
    capture_period();

    capture_write(REG_CTRL, 32'd1, good);
    if (good)
      capture_read(REG_CTRL, 32'd1, good);
    if (good)
      capture_read(REG_ID, ID_VALUE, good);
    if (good)
      capture_write(REG_CTRL, 32'd0, good);
    if (good)
      capture_read(REG_CTRL, 32'd0, good);
    if (good)
      note($sformatf("%s: one AXI step per shift period", capture_label));

    @(negedge scan_clk);
    scan_clock_on = 1'b0;
    cycles(16);
  endtask

  task automatic test_shift();
    logic [27:0] lines[$];
    watchdog_cycles = 30000;
    for (int index = 0; index < 8; index++)
      lines.push_back(line_at(index % BANKS, index, 2700 + index));
    warm_together(lines);
    traffic(200, 2800);
    wait_idle();
    flush_and_check("earlier shift");

    // Test mode with scan_clk at one eighth of clk
    checks_on = 1'b0;
    lanes_on = 1'b0;
    fabric_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    cycles(16);
    scan_clock_on = 1'b1;
    $display("FIGURE shift_start_ns %0.3f", $realtime);
    shift_path_check();

    // Test inputs change 4 ns after the scan_clk edge, clear of every clk edge
    for (int period = 0; period < 240; period++) begin
      @(posedge scan_clk);
      #(period_ns * 3.2);
      scan_in = SCAN_CHAINS'({random_word(), random_word()});
      scan_en = (period % 60) != 59;
    end
    @(posedge scan_clk);
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    #(period_ns * 3.2);
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge scan_clk);
    scan_clock_on = 1'b0;
    cycles(16);
    @(negedge clk);
    test_mode = 1'b0;
    cycles(4);

    // Both resets, then normal work
    fabric_on = 1'b1;
    lanes_on = 1'b1;
    both_resets(32, 16);
    cycles(2);
    checks_on = 1'b1;
    cycles(8);
    expect_register(REG_STATUS, 32'h4, "STATUS after shift and reset");
    expect_register(REG_UPDATES, 0, "UPDATES after shift and reset");
    traffic(300, 2900);
    wait_idle();
    flush_and_check("after shift");

    // Capture periods only, in both phases of clk_axi_phase
    checks_on = 1'b0;
    lanes_on = 1'b0;
    fabric_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    cycles(16);
    capture_axi(1'b0);
    capture_axi(1'b1);
    @(negedge clk);
    test_mode = 1'b0;
    cycles(4);

    fabric_on = 1'b1;
    lanes_on = 1'b1;
    both_resets(32, 16);
    cycles(2);
    checks_on = 1'b1;
    cycles(8);
    expect_register(REG_CTRL, 0, "CTRL after capture and reset");
    expect_register(REG_STATUS, 32'h4, "STATUS after capture and reset");
  endtask

  //----------------------------------------------------------------------
  // Every bank and set, MSHR limits, fill progress and FP32 corners in the banks

  function automatic logic [27:0] sweep_line(int bank, int cache_set, int index);
    return line_at(bank, cache_set, 3000 + index);
  endfunction

  // Even sets only, and every other line with ID bit 31 set
  function automatic logic [27:0] resource_line(int bank, int index);
    return line_at(bank, 2 * (index % 16), 3120 + index + ((index % 2) << 20));
  endfunction

  task automatic sweep_resources();
    longint earlier;
    int misses;

    // Five misses to one set, the fifth once the other four are decided
    hold_fill = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < CACHE_WAYS; index++)
        offer(index, vertex_of(line_at(bank, 17, 3100 + index), index), random_value());
    wait_requests(BANKS * CACHE_WAYS);
    cycles(20);
    for (int bank = 0; bank < BANKS; bank++)
      offer(bank, vertex_of(line_at(bank, 17, 3104), 4), random_value());
    cycles(150);
    if (requests.size() != BANKS * CACHE_WAYS)
      fail($sformatf("%0d misses open with one set of each bank full of MSHRs, expected %0d", requests.size(),
                     BANKS * CACHE_WAYS));
    hold_fill = 1'b0;
    wait_idle();

    // Most MSHRs of every bank active, then a second update to each of their lines
    misses = MSHR_DEPTH - 2;
    hold_fill = 1'b1;
    earlier = requests_seen;
    for (int index = 0; index < misses; index++)
      for (int bank = 0; bank < BANKS; bank++)
        offer(bank, vertex_of(resource_line(bank, index), index % 16), random_value());
    wait_requests(BANKS * misses, 4000);
    cycles(20);
    for (int index = 0; index < misses; index++)
      for (int bank = 0; bank < BANKS; bank++)
        offer((bank + 1) % LANES, vertex_of(resource_line(bank, index), (index + 3) % 16), random_value());
    cycles(200);
    if (requests_seen - earlier != BANKS * misses)
      fail($sformatf("%0d line requests for %0d missing lines and their pends", requests_seen - earlier,
                     BANKS * misses));
    hold_fill = 1'b0;
    wait_idle();
  endtask

  // A writeback of another line waiting in bank 1 is no contention for a miss elsewhere
  task automatic sweep_writeback_wait();
    logic [27:0] lines[$];
    logic [27:0] line;
    logic [31:0] value;
    longint earlier;
    longint taken;
    int latency;

    for (int index = 0; index < CACHE_WAYS; index++) begin
      lines.push_back(line_at(1, 21, 3200 + index));
      lines.push_back(line_at(1, 25, 3200 + index));
    end
    warm_together(lines);
    hold_writeback_credit = 1'b1;
    earlier = writeback_beats_seen;
    for (int index = 0; index < 5; index++) begin
      offer(0, vertex_of(line_at(1, 21, 3210 + index), 0), random_value());
      offer(1, vertex_of(line_at(1, 25, 3210 + index), 0), random_value());
    end
    cycles(300);
    $display("writeback wait: %0d beats sent of 20 with credits held", writeback_beats_seen - earlier);

    keep_taken_log = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank == 1)
        continue;
      line = line_at(bank, 21, 3220 + bank);
      value = random_value();
      earlier = cycle;
      offer(2, vertex_of(line, 0), value, cycle + 3);
      while (last_request_line != line && cycle < earlier + 200)
        @(posedge clk);
      taken = taken_cycle(vertex_of(line, 0), value);
      latency = int'(last_request_cycle - taken);
      $display("miss latency in bank %0d beside a waiting writeback: %0d cycles", bank, latency);
      if (last_request_line != line || taken < 0 || latency > 10)
        fail($sformatf("miss of line %h in bank %0d waits %0d cycles beside a writeback of another line",
                       line, bank, latency));
    end
    keep_taken_log = 1'b0;
    taken_log.delete();
    hold_writeback_credit = 1'b0;
    wait_idle();
  endtask

  // A writeback waits behind at most three writebacks of other banks. Three banks evict eight
  // lines each while credits come back every 12 cycles, then the fourth evicts one line.
  task automatic sweep_writeback_turns();
    logic [27:0] lines[$];
    logic [27:0] missing;
    longint requested;
    int mark;
    int position;
    int behind;

    for (int waiting = 0; waiting < BANKS; waiting++) begin
      lines.delete();
      for (int index = 0; index < CACHE_WAYS; index++)
        lines.push_back(line_at(waiting, 30, 7000 + 32 * waiting + index));
      warm_in_order(lines);
      lines.delete();
      for (int bank = 0; bank < BANKS; bank++)
        if (bank != waiting)
          for (int index = 0; index < 8; index++)
            lines.push_back(line_at(bank, 28 + index / 4, 7010 + 32 * waiting + index));
      warm_together(lines);

      writeback_credit_spacing = 12;
      mark = writeback_log.size();
      for (int bank = 0; bank < BANKS; bank++)
        if (bank != waiting)
          for (int index = 0; index < 8; index++)
            offer(bank, vertex_of(line_at(bank, 28 + index / 4, 7020 + 32 * waiting + index), 1), random_value());
      cycles(40);
      missing = line_at(waiting, 30, 7030 + 32 * waiting);
      offer(waiting, vertex_of(missing, 1), random_value());
      wait_idle();
      writeback_credit_spacing = 0;

      position = first_writeback_after(mark, line_at(waiting, 30, 7000 + 32 * waiting));
      if (position < 0 || !request_cycle.exists(missing)) begin
        fail($sformatf("bank %0d: no writeback of its least recently used line", waiting));
        continue;
      end
      requested = request_cycle[missing];
      behind = 0;
      for (int index = mark; index < position; index++)
        if (writeback_start_log[index] > requested && bank_of(writeback_log[index]) != 2'(waiting))
          behind++;
      $display("writeback turns: bank %0d's victim left behind %0d writebacks of other banks", waiting, behind);
      if (behind > 3)
        fail($sformatf("bank %0d's victim waited behind %0d writebacks of other banks", waiting, behind));
    end
  endtask

  // Fills complete while a hit stream writes the macros of their first beat in every cycle
  task automatic sweep_fill_progress();
    logic [27:0] lines[$];
    logic [27:0] missing[BANKS];
    longint start;
    logic done;

    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < 4; index++)
        lines.push_back(line_at(bank, 23, 3300 + index));
    warm_together(lines);

    start = cycle + 8;
    for (int lane = 0; lane < LANES; lane++) begin
      missing[lane] = line_at(lane, 24, 3310 + lane);
      for (int index = 0; index < 1500; index++) begin
        if (index == 300)
          offer(lane, vertex_of(missing[lane], 12), random_value());
        else
          offer(lane, vertex_of(lines[4 * lane + (index / 8) % 4], index % 8), random_value(),
                (index == 0) ? start : 0);
      end
    end

    // No number is given for this wait. We allow 500 cycles, far beyond the pipeline, while the stream runs on.
    done = 1'b0;
    while (!done && cycle < start + 800) begin
      @(posedge clk);
      done = fill_credits == FILL_BEAT_CREDITS;
      foreach (missing[lane])
        if (!line_state.exists(missing[lane]) || line_state[missing[lane]] != LINE_FILLED)
          done = 1'b0;
    end
    if (!done)
      fail("a fill is still waiting while a hit stream runs in its bank");
    else if (lanes_pending() == 0)
      note("the hit stream ended before the fills were checked");
    wait_idle();
  endtask

  // LRU victims in every set of every bank, with the ways touched in the order 2, 0, 3, 1
  task automatic sweep_lru();
    int order[4];
    int mark;
    longint earlier;
    logic [27:0] line;
    logic written [logic [27:0]];

    order = '{2, 0, 3, 1};
    for (int index = 0; index < CACHE_WAYS; index++) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int cache_set = 0; cache_set < 32; cache_set++)
          touch_line((bank + cache_set) % LANES, sweep_line(bank, cache_set, index));
      wait_idle();
    end

    earlier = requests_seen;
    foreach (order[position]) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int cache_set = 0; cache_set < 32; cache_set++)
          offer((bank + cache_set) % LANES, vertex_of(sweep_line(bank, cache_set, order[position]), position),
                random_value());
      wait_idle();
    end
    if (requests_seen != earlier)
      fail($sformatf("%0d line requests while every update hit a cached line", requests_seen - earlier));

    mark = writeback_log.size();
    for (int bank = 0; bank < BANKS; bank++)
      for (int cache_set = 0; cache_set < 32; cache_set++)
        offer((bank + cache_set) % LANES, vertex_of(sweep_line(bank, cache_set, 4), 0), random_value());
    wait_idle();
    for (int index = mark; index < writeback_log.size(); index++)
      written[writeback_log[index]] = 1'b1;
    if (writeback_log.size() - mark != BANKS * 32)
      fail($sformatf("%0d lines written back for one miss in each set", writeback_log.size() - mark));
    for (int bank = 0; bank < BANKS; bank++)
      for (int cache_set = 0; cache_set < 32; cache_set++)
        for (int index = 0; index < CACHE_WAYS; index++) begin
          line = sweep_line(bank, cache_set, index);
          if (written.exists(line) != (index == order[0]))
            fail($sformatf("bank %0d set %0d: line %h %s written back, the least recently used line is %h",
                           bank, cache_set, line, written.exists(line) ? "was" : "was not",
                           sweep_line(bank, cache_set, order[0])));
        end
  endtask

  // After a flush every line misses, also once a fill in its set has completed
  task automatic sweep_stale_tags();
    int old_lines[4];
    int requested [logic [27:0]];
    logic [27:0] line;

    old_lines = '{0, 1, 3, 4};
    flush_and_check("sweep before stale tags");
    for (int half = 0; half < 2; half++) begin
      // One miss per set held at the fabric, and a second one filled
      for (int bank = 0; bank < BANKS; bank++)
        for (int cache_set = 16 * half; cache_set < 16 * half + 16; cache_set++) begin
          line = sweep_line(bank, cache_set, 5);
          hold_fill_line[line] = 1'b1;
          offer((bank + cache_set) % LANES, vertex_of(line, 1), random_value());
        end
      wait_requests(BANKS * 16);
      for (int bank = 0; bank < BANKS; bank++)
        for (int cache_set = 16 * half; cache_set < 16 * half + 16; cache_set++)
          offer((bank + cache_set) % LANES, vertex_of(sweep_line(bank, cache_set, 6), 1), random_value());
      wait_lanes();
      while (requests.size() > BANKS * 16)
        @(posedge clk);
      cycles(30);

      // Lines held before the flush
      for (int bank = 0; bank < BANKS; bank++)
        for (int cache_set = 16 * half; cache_set < 16 * half + 16; cache_set++)
          foreach (old_lines[index]) begin
            line = sweep_line(bank, cache_set, old_lines[index]);
            requested[line] = line_requests[line];
            offer((bank + cache_set + index) % LANES, vertex_of(line, 2), random_value());
          end
      cycles(100);
      hold_fill_line.delete();
      wait_idle();
      foreach (requested[old])
        if (line_requests[old] != requested[old] + 1)
          fail($sformatf("line %h was requested %0d times after the flush, expected once", old,
                         line_requests[old] - requested[old]));
      requested.delete();
    end
  endtask

  // Each FP32 vector as a fill word and an update: operand a is in memory, b arrives on a lane
  task automatic sweep_fp_corners();
    logic [27:0] lines[$];
    int vectors[$];
    logic [511:0] words;
    logic [31:0] actual;
    int count;
    int mismatches;

    count = int'(fp_vectors[0]);
    for (int op = 0; op < 2; op++) begin
      lines.delete();
      vectors.delete();
      for (int index = 1; index <= count; index++) begin
        if (fp_vectors[index][96] != op[0])
          continue;
        if (vectors.size() % 16 == 0)
          lines.push_back(line_at(lines.size() % BANKS, (lines.size() / BANKS) % 32, 3500 + 400 * op + lines.size()));
        vectors.push_back(index);
      end
      foreach (lines[line_index]) begin
        words = memory_line(lines[line_index]);
        for (int word = 0; word < 16 && 16 * line_index + word < vectors.size(); word++)
          words[32*word +: 32] = fp_vectors[vectors[16 * line_index + word]][95:64];
        memory[lines[line_index]] = words;
      end

      set_op(op[0]);
      foreach (vectors[slot])
        offer(slot % LANES, vertex_of(lines[slot / 16], slot % 16), fp_vectors[vectors[slot]][63:32]);
      wait_idle(40000);
      flush_and_check($sformatf("FP32 %s vectors", op ? "min" : "add"));

      mismatches = 0;
      foreach (vectors[slot]) begin
        actual = memory_line(lines[slot / 16])[32*(slot % 16) +: 32];
        if (actual != fp_vectors[vectors[slot]][31:0]) begin
          mismatches++;
          if (mismatches <= 6)
            fail($sformatf("FP32 %s(%h, %h) in the engine gives %h, the reference model %h", op ? "min" : "add",
                           fp_vectors[vectors[slot]][95:64], fp_vectors[vectors[slot]][63:32], actual,
                           fp_vectors[vectors[slot]][31:0]));
        end
      end
      $display("FP32 %s vectors through the banks: %0d, %0d mismatches", op ? "min" : "add", vectors.size(),
               mismatches);
    end
    set_op(OP_ADD);
  endtask

  // Near cancellation on add, for every length of the difference
  task automatic sweep_cancellation();
    logic [27:0] lines[$];
    logic [31:0] values[$];
    logic [31:0] a;
    logic [511:0] words;
    int slot;

    for (int round = 0; round < 4; round++)
      for (int gap = 0; gap < 2; gap++)
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
          slot = values.size();
          if (slot % 16 == 0) begin
            lines.push_back(line_at(lines.size() % BANKS, 5 + lines.size() / BANKS, 3900 + lines.size()));
            words = memory_line(lines[lines.size()-1]);
          end
          a = {1'b0, 8'(100 + 10 * round), random_word()[22:0]};
          words[32*(slot%16) +: 32] = a;
          memory[lines[lines.size()-1]] = words;
          values.push_back({1'b1, a[30:23] - 8'(gap), a[22:0] ^ 23'(1 << bit_index)});
        end
    foreach (values[slot])
      offer(slot % LANES, vertex_of(lines[slot / 16], slot % 16), values[slot]);
    wait_idle();
    flush_and_check("near cancellation");
  endtask

  task automatic test_sweep();
    watchdog_cycles = 100000;
    sweep_resources();
    sweep_writeback_wait();
    sweep_fill_progress();
    sweep_lru();
    sweep_writeback_turns();
    sweep_stale_tags();
    sweep_fp_corners();
    sweep_cancellation();
    flush_and_check("sweep");
  endtask
