// Testbench arithmetic, address fields and initial memory
package vce_tb_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // FP32 fields
  function automatic logic is_nan(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 23'd0;
  endfunction

  function automatic logic is_inf(logic [31:0] bits);
    return bits[30:0] == 31'h7F80_0000;
  endfunction

  function automatic logic [31:0] flush_subnormal(logic [31:0] bits);
    if (bits[30:23] == 8'd0)
      return {bits[31], 31'd0};
    return bits;
  endfunction

  // Magnitude of a finite, flushed operand in units of 2^-149
  function automatic logic [299:0] scaled_magnitude(logic [31:0] bits);
    logic [299:0] magnitude;
    if (bits[30:23] == 8'd0)
      return '0;
    magnitude = 300'({1'b1, bits[22:0]});
    return magnitude << (int'(bits[30:23]) - 1);
  endfunction

  // FP32 add, computed exactly and then rounded to nearest even
  function automatic logic [31:0] fp_add(logic [31:0] old_value, logic [31:0] value);
    logic [31:0] a;
    logic [31:0] b;
    logic [299:0] magnitude_a;
    logic [299:0] magnitude_b;
    logic [299:0] magnitude;
    logic [299:0] remainder;
    logic [299:0] half;
    logic [24:0] significand;
    logic sign;
    int length;
    int shift;

    a = flush_subnormal(old_value);
    b = flush_subnormal(value);
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_inf(a) && is_inf(b))
      return (a == b) ? a : QUIET_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;

    magnitude_a = scaled_magnitude(a);
    magnitude_b = scaled_magnitude(b);
    if (a[31] == b[31]) begin
      magnitude = magnitude_a + magnitude_b;
      sign = a[31];
    end else if (magnitude_a > magnitude_b) begin
      magnitude = magnitude_a - magnitude_b;
      sign = a[31];
    end else begin
      magnitude = magnitude_b - magnitude_a;
      sign = b[31];
    end

    // Only -0 + -0 gives -0 for an exact zero
    if (magnitude == '0)
      return (a[31] && b[31]) ? 32'h8000_0000 : 32'h0;

    length = 0;
    for (int bit_index = 299; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        length = bit_index + 1;
        break;
      end
    end

    // Below 2^-126 the sum is exact, and it is flushed
    if (length < 24)
      return {sign, 31'd0};

    shift = length - 24;
    significand = 25'(magnitude >> shift);
    if (shift > 0) begin
      remainder = magnitude & ((300'd1 << shift) - 300'd1);
      half = 300'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + 25'd1;
      if (significand[24]) begin
        significand = significand >> 1;
        shift = shift + 1;
      end
    end
    if (shift + 1 >= 255)
      return {sign, 31'h7F80_0000};
    return {sign, 8'(shift + 1), significand[22:0]};
  endfunction

  // Numeric order with -0 below +0
  function automatic logic less_or_equal(logic [31:0] a, logic [31:0] b);
    if (a[31] && !b[31])
      return 1'b1;
    if (!a[31] && b[31])
      return 1'b0;
    if (a[31])
      return a[30:0] >= b[30:0];
    return a[30:0] <= b[30:0];
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] old_value, logic [31:0] value);
    logic [31:0] a;
    logic [31:0] b;
    a = flush_subnormal(old_value);
    b = flush_subnormal(value);
    if (is_nan(a) && is_nan(b))
      return QUIET_NAN;
    if (is_nan(a))
      return b;
    if (is_nan(b))
      return a;
    return less_or_equal(a, b) ? a : b;
  endfunction

  function automatic logic [31:0] reduce(logic op, logic [31:0] old_value, logic [31:0] value);
    return op ? fp_min(old_value, value) : fp_add(old_value, value);
  endfunction

  // Address fields
  function automatic logic [27:0] line_of(logic [31:0] vertex);
    return vertex[31:4];
  endfunction

  function automatic logic [1:0] bank_of(logic [27:0] line);
    logic [1:0] bank;
    bank = 2'b00;
    for (int bit_index = 0; bit_index < 28; bit_index += 2) begin
      bank[0] ^= line[bit_index];
      bank[1] ^= line[bit_index+1];
    end
    return bank;
  endfunction

  // Tag bits 0 and 1 are line bits 5 and 6, which feed bank bits 1 and 0
  function automatic logic [27:0] make_line(int bank, int cache_set, int index);
    logic [27:0] line;
    logic [1:0] difference;
    line = {23'(index << 2), 5'(cache_set)};
    difference = bank_of(line) ^ 2'(bank);
    if (difference[0])
      line[6] = ~line[6];
    if (difference[1])
      line[5] = ~line[5];
    return line;
  endfunction

  function automatic logic [31:0] vertex_of(logic [27:0] line, int word);
    return {line, 4'(word)};
  endfunction

  // Memory that the fabric starts with
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] initial_word(logic [27:0] line, int word);
    logic [31:0] hashed;
    hashed = mix32({line, 4'(word)});
    return {hashed[31], 8'(120 + int'(hashed[30:27])), hashed[22:0]};
  endfunction

  function automatic logic [511:0] initial_line(logic [27:0] line);
    logic [511:0] words;
    for (int word = 0; word < 16; word++)
      words[32*word +: 32] = initial_word(line, word);
    return words;
  endfunction

endpackage
