// The FP32 reduce unit combines the stored property with the update's value,
// by an add or a min, over stages B5 to B7. B5 only orders the two operands by
// magnitude and takes their exponent difference, because the forwarding mux
// sits in front of it. B6 aligns and adds, with its own subtractor and
// leading-zero count for near cancellations, and B7 normalizes, rounds to
// nearest even and packs, with subnormal operands and results flushed to zero.
module vce_fp_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_op,
  input  logic [31:0] in_old,
  input  logic [31:0] in_value,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Stage valids
  logic b6_valid;
  logic b7_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b6_valid <= 1'b0;
      b7_valid <= 1'b0;
    end else begin
      b6_valid <= in_valid;
      b7_valid <= b6_valid;
    end
  end

  assign out_valid = b7_valid;

  // Stage clocks
  logic b6_clk;
  logic b7_clk;

  vce_clock_gate u_b6_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (b6_clk)
  );

  vce_clock_gate u_b7_gate (
    .clk         (clk),
    .enable      (b6_valid),
    .test_enable (scan_en),
    .gated_clk   (b7_clk)
  );

  // B5: order by magnitude
  // The compare runs on the raw bits. It ranks a NaN above every other
  // operand, and two operands that both flush to zero can come out in either
  // order, which is harmless.
  logic       old_larger;
  logic [7:0] old_minus_value;
  logic [7:0] value_minus_old;
  logic [7:0] exponent_difference;
  logic [4:0] align_shift;

  assign old_larger = in_old[30:0] >= in_value[30:0];
  assign old_minus_value = in_old[30:23] - in_value[30:23];
  assign value_minus_old = in_value[30:23] - in_old[30:23];
  assign exponent_difference = old_larger ? old_minus_value : value_minus_old;
  assign align_shift = (exponent_difference[7:5] != 3'd0) ? 5'd31 : exponent_difference[4:0];

  // B6 registers
  logic        b6_op;
  logic [31:0] b6_big;
  logic [31:0] b6_small;
  logic [4:0]  b6_shift;

  always_ff @(posedge b6_clk) begin
    b6_op <= in_op;
    b6_big <= old_larger ? in_old : in_value;
    b6_small <= old_larger ? in_value : in_old;
    b6_shift <= align_shift;
  end

  // B6: classify and flush
  logic        big_normal;
  logic        small_normal;
  logic        big_nan;
  logic        big_infinite;
  logic        small_nan;
  logic        small_infinite;
  logic [31:0] big_flushed;
  logic [31:0] small_flushed;
  logic        effective_subtract;

  assign big_normal = b6_big[30:23] != 8'd0;
  assign small_normal = b6_small[30:23] != 8'd0;
  assign big_nan = (b6_big[30:23] == 8'hFF) && (b6_big[22:0] != 23'd0);
  assign big_infinite = (b6_big[30:23] == 8'hFF) && (b6_big[22:0] == 23'd0);
  assign small_nan = (b6_small[30:23] == 8'hFF) && (b6_small[22:0] != 23'd0);
  assign small_infinite = (b6_small[30:23] == 8'hFF) && (b6_small[22:0] == 23'd0);
  assign big_flushed = big_normal ? b6_big : {b6_big[31], 31'd0};
  assign small_flushed = small_normal ? b6_small : {b6_small[31], 31'd0};
  assign effective_subtract = b6_big[31] ^ b6_small[31];

  // B6: align the smaller significand
  // Three bits below the significand hold guard, round and sticky, and every
  // bit shifted past them is folded into the sticky bit.
  logic [26:0] small_extended;
  logic [57:0] small_shifted;
  logic        sticky;
  logic [26:0] small_aligned;

  assign small_extended = {small_normal, small_flushed[22:0], 3'd0};
  assign small_shifted = {small_extended, 31'd0} >> b6_shift;
  assign sticky = small_shifted[30:0] != 31'd0;
  assign small_aligned = {small_shifted[57:32], small_shifted[31] | sticky};

  // B6: far path
  // The big operand has the larger magnitude, so the difference is never
  // negative and needs no complement afterwards. Outside the near path the
  // sum has at most two leading zeros.
  logic [27:0] big_extended;
  logic [27:0] small_addend;
  logic [27:0] far_sum;
  logic [4:0]  far_leading_zeros;

  assign big_extended = {1'b0, big_normal, big_flushed[22:0], 3'd0};
  assign small_addend = {1'b0, small_aligned} ^ {28{effective_subtract}};
  assign far_sum = big_extended + small_addend + {27'd0, effective_subtract};
  assign far_leading_zeros = far_sum[27] ? 5'd0 : (far_sum[26] ? 5'd1 : 5'd2);

  // B6: near path
  // A subtraction of exponents at most one apart is the only case that can
  // cancel more than one leading bit. It needs no wide alignment, so it gets
  // its own subtractor and the leading-zero count starts early.
  logic        near_path;
  logic [27:0] near_small;
  logic [27:0] near_difference;

  assign near_path = effective_subtract && (b6_shift <= 5'd1);
  assign near_small = b6_shift[0] ? {2'b00, small_extended[26:1]} : {1'b0, small_extended};
  assign near_difference = big_extended - near_small;

  // B6: count leading zeros
  // The difference is padded to 32 bits with a one below it, so the count
  // stays within 0 to 28 and a zero difference is flagged on its own.
  logic [31:0] count_input;
  logic [15:0] pair_found;
  logic [15:0] pair_count;
  logic [7:0]  quad_found;
  logic [15:0] quad_count;
  logic [3:0]  octet_found;
  logic [11:0] octet_count;
  logic        upper_found;
  logic [7:0]  half_count;
  logic [4:0]  near_leading_zeros;

  assign count_input = {near_difference, 4'b1000};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_found[i] = count_input[2 * i + 1] | count_input[2 * i];
      pair_count[i] = !count_input[2 * i + 1];
    end

    for (int i = 0; i < 8; i++) begin
      quad_found[i] = pair_found[2 * i + 1] | pair_found[2 * i];
      quad_count[2 * i +: 2] = pair_found[2 * i + 1] ? {1'b0, pair_count[2 * i + 1]} : {1'b1, pair_count[2 * i]};
    end

    for (int i = 0; i < 4; i++) begin
      octet_found[i] = quad_found[2 * i + 1] | quad_found[2 * i];
      octet_count[3 * i +: 3] = quad_found[2 * i + 1] ? {1'b0, quad_count[4 * i + 2 +: 2]} : {1'b1, quad_count[4 * i +: 2]};
    end

    upper_found = octet_found[3] | octet_found[2];
    for (int i = 0; i < 2; i++) begin
      half_count[4 * i +: 4] = octet_found[2 * i + 1] ? {1'b0, octet_count[6 * i + 3 +: 3]} : {1'b1, octet_count[6 * i +: 3]};
    end

    near_leading_zeros = upper_found ? {1'b0, half_count[7:4]} : {1'b1, half_count[3:0]};
  end

  // B6: exact zero
  // The zero flag is taken from the operands rather than the sum, to keep it
  // off the adder. It needs two zeros, or a subtraction of equal magnitudes.
  logic sum_zero;

  assign sum_zero = !big_normal || (effective_subtract && b6_big[30:0] == b6_small[30:0]);

  // B6: min and special results
  // A NaN always ranks as the big operand, so a single NaN leaves the small
  // operand as the min. Otherwise a negative big operand is the min whatever
  // the small sign, and a positive one never is.
  logic [31:0] min_result;
  logic [31:0] special_result;
  logic        add_nan;

  always_comb begin
    if (big_nan && small_nan) begin
      min_result = CANONICAL_NAN;
    end else if (big_nan || !b6_big[31]) begin
      min_result = small_flushed;
    end else begin
      min_result = big_flushed;
    end
  end

  assign add_nan = big_nan || (big_infinite && small_infinite && effective_subtract);
  assign special_result = add_nan ? CANONICAL_NAN : {b6_big[31], 8'hFF, 23'd0};

  // B7 registers
  logic [27:0] b7_sum;
  logic [4:0]  b7_leading_zeros;
  logic        b7_sum_zero;
  logic [7:0]  b7_exponent;
  logic        b7_sign;
  logic        b7_effective_subtract;
  logic        b7_bypass;
  logic [31:0] b7_bypass_result;

  always_ff @(posedge b7_clk) begin
    b7_sum <= near_path ? near_difference : far_sum;
    b7_leading_zeros <= near_path ? near_leading_zeros : far_leading_zeros;
    b7_sum_zero <= sum_zero;
    b7_exponent <= b6_big[30:23];
    b7_sign <= b6_big[31];
    b7_effective_subtract <= effective_subtract;
    b7_bypass <= b6_op || add_nan || big_infinite;
    b7_bypass_result <= b6_op ? min_result : special_result;
  end

  // B7: round the short shifts
  // A sum with three or more leading zeros comes from a near cancellation and
  // is exact, so only counts of 0 to 2 are rounded. They are picked straight
  // from the sum, which keeps the increment beside the normalize shift. The
  // carry out of the increment is taken from the sum as well, to keep it short.
  logic        short_shift;
  logic [23:0] short_mantissa;
  logic        round_bit;
  logic        sticky_bits;
  logic        all_ones;
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;

  assign short_shift = b7_leading_zeros <= 5'd2;

  always_comb begin
    case (b7_leading_zeros[1:0])
      2'd0: begin
        short_mantissa = b7_sum[27:4];
        round_bit = b7_sum[3];
        sticky_bits = b7_sum[2:0] != 3'd0;
        all_ones = b7_sum[27:4] == 24'hFF_FFFF;
      end
      2'd1: begin
        short_mantissa = b7_sum[26:3];
        round_bit = b7_sum[2];
        sticky_bits = b7_sum[1:0] != 2'd0;
        all_ones = b7_sum[26:3] == 24'hFF_FFFF;
      end
      default: begin
        short_mantissa = b7_sum[25:2];
        round_bit = b7_sum[1];
        sticky_bits = b7_sum[0];
        all_ones = b7_sum[25:2] == 24'hFF_FFFF;
      end
    endcase
  end

  assign round_up = round_bit && (sticky_bits || short_mantissa[0]);
  assign rounded = short_mantissa + {23'd0, round_up};
  assign carry = short_shift && round_up && all_ones;

  // B7: normalize the long shifts
  logic [27:0] normalized;
  logic [22:0] fraction;

  assign normalized = b7_sum << b7_leading_zeros;
  assign fraction = short_shift ? rounded[22:0] : normalized[26:4];

  // B7: exponent
  // Both exponents come from registers alone, so the rounding carry only
  // selects between them.
  logic signed [9:0] exponent_plain;
  logic signed [9:0] exponent_carried;
  logic [7:0]        exponent_final;
  logic              overflow;
  logic              underflow;

  assign exponent_plain = $signed({2'b00, b7_exponent}) + 10'sd1 - $signed({5'd0, b7_leading_zeros});
  assign exponent_carried = $signed({2'b00, b7_exponent}) + 10'sd2 - $signed({5'd0, b7_leading_zeros});
  assign exponent_final = carry ? exponent_carried[7:0] : exponent_plain[7:0];
  assign overflow = (exponent_plain >= 10'sd255) || (carry && exponent_plain == 10'sd254);
  assign underflow = exponent_plain <= 10'sd0;

  // B7: pack
  always_comb begin
    if (b7_bypass) begin
      out_result = b7_bypass_result;
    end else if (b7_sum_zero) begin
      out_result = {b7_sign && !b7_effective_subtract, 31'd0};
    end else if (underflow) begin
      out_result = {b7_sign, 31'd0};
    end else if (overflow) begin
      out_result = {b7_sign, 8'hFF, 23'd0};
    end else begin
      out_result = {b7_sign, exponent_final, fraction};
    end
  end

endmodule
