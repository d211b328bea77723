// Unit testbench of the FP32 reduce unit
module vce_fp_reduce_tb;

  // The hex file is written by tests/cases/gen_fp_vectors.py. Its first line
  // is a comment, which $readmemh skips, and its first word is the vector count.
  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 2;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic        in_op;
  logic [31:0] in_old;
  logic [31:0] in_value;
  logic        out_valid;
  logic [31:0] out_result;

  vce_fp_reduce dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_old     (in_old),
    .in_value   (in_value),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Vectors
  logic [31:0] words [1 + 4 * MAX_VECTORS];
  int          vector_count;
  string       vector_file;

  // Scoreboard
  int issued_index [$];
  int issued_cycle [$];
  int          cycle;
  int          passed;
  int          failed;
  int          head_index;
  int          head_cycle;
  logic [31:0] expected;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (out_valid) begin
      if (issued_index.size() == 0) begin
        failed <= failed + 1;
        $display("FAIL cycle %0d: out_valid with nothing issued", cycle);
      end else begin
        head_index = issued_index.pop_front();
        head_cycle = issued_cycle.pop_front();
        expected = words[1 + 4 * head_index + 3];

        if (out_result === expected && cycle - head_cycle == LATENCY) begin
          passed <= passed + 1;
        end else begin
          failed <= failed + 1;
          $display("FAIL vector %0d: op %0d old %08h value %08h, got %08h after %0d cycles, expected %08h",
                   head_index, words[1 + 4 * head_index], words[1 + 4 * head_index + 1],
                   words[1 + 4 * head_index + 2], out_result, cycle - head_cycle, expected);
        end
      end
    end

    if (!rst_n && out_valid) begin
      $display("FAIL cycle %0d: out_valid during reset", cycle);
    end
  end

  task automatic issue_vector(input int index);
    in_valid = 1'b1;
    in_op = words[1 + 4 * index][0];
    in_old = words[1 + 4 * index + 1];
    in_value = words[1 + 4 * index + 2];
    issued_index.push_back(index);
    issued_cycle.push_back(cycle);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_op = 1'($urandom);
    in_old = $urandom;
    in_value = $urandom;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fp_vectors.hex";
    end
    $readmemh(vector_file, words);
    vector_count = words[0];
    if (vector_count == 0 || vector_count > MAX_VECTORS) begin
      $display("FAIL cannot use %0d vectors from %s", vector_count, vector_file);
      $finish;
    end

    cycle = 0;
    passed = 0;
    failed = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Back-to-back issue
    for (int i = 0; i < vector_count; i++) begin
      @(negedge clk);
      issue_vector(i);
    end
    @(negedge clk);
    idle();

    // Issue with random gaps
    for (int i = 0; i < vector_count; i++) begin
      while ($urandom_range(2) == 0) begin
        @(negedge clk);
        idle();
      end
      @(negedge clk);
      issue_vector(i);
    end
    @(negedge clk);
    idle();

    repeat (LATENCY + 2) @(negedge clk);
    if (issued_index.size() != 0) begin
      failed = failed + issued_index.size();
      $display("FAIL %0d results never came out", issued_index.size());
    end

    $display("%0d vectors, %0d checks passed", vector_count, passed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
