// Latency, rounding and carry-save products shared by the datapath units
package ddm_fft_pkg;

  // Input register, then span plus one output register for every stage, then
  // two cycles for each of the three twiddle multipliers.
  function automatic int fft_latency(int points);
    return 1 + (points - 1) + $clog2(points) + 2 * 3;
  endfunction

  function automatic logic signed [11:0] saturate(logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Butterfly output a + b or a - b, halved with rounding where the schedule halves, and
  // saturated. The rounding one and the one of the negation both enter with the operands,
  // so the result takes a single carry chain. A difference can reach 4095, which still
  // saturates after halving.
  function automatic logic signed [11:0] butterfly(logic signed [11:0] a, logic signed [11:0] b,
                                                   logic subtract, logic halve);
    logic signed [13:0] value;
    value = 14'(a) + (subtract ? ~14'(b) : 14'(b)) + 14'({subtract & halve, subtract ^ halve});
    if (halve) begin
      return saturate(16'(value >>> 1));
    end
    return saturate(16'(value));
  endfunction

  // Products are formed in carry-save form and registered as two words whose sum,
  // modulo 2**32, is the result. The next stage adds the two words, which keeps the
  // carry chain of the final addition out of the multiplier cycle.
  typedef struct packed {
    logic [31:0] carry;
    logic [31:0] sum;
  } carry_save_t;

  // Radix-4 Booth rows of a * b, or of -(a * b) with negate set. Row k holds digit k of a
  // times b, and the last row holds the ones that complete the negated rows.
  function automatic logic [8:0][31:0] booth_rows(logic signed [15:0] a, logic signed [15:0] b,
                                                  logic negate);
    logic [16:0]       bits;
    logic [31:0]       multiple;
    logic              one;
    logic              two;
    logic              minus;
    logic [8:0][31:0]  rows;

    bits = {a, 1'b0};
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      one = bits[2 * digit + 1] ^ bits[2 * digit];
      two = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
          | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      minus = (bits[2 * digit + 2] ^ negate) & (one | two);
      multiple = one ? 32'(b) : two ? 32'(b) << 1 : 32'd0;
      rows[digit] = (minus ? ~multiple : multiple) << (2 * digit);
      rows[8][2 * digit] = minus;
    end
    return rows;
  endfunction

  // Full adders reduce 19 rows to two words in six levels
  function automatic carry_save_t compress(logic [18:0][31:0] rows);
    logic [20:0][31:0] level;
    logic [20:0][31:0] next;
    logic [31:0]       x;
    logic [31:0]       y;
    logic [31:0]       z;
    carry_save_t       result;

    level = {64'd0, rows};
    for (int step = 0; step < 6; step++) begin
      next = '0;
      for (int group = 0; group < 7; group++) begin
        x = level[3 * group];
        y = level[3 * group + 1];
        z = level[3 * group + 2];
        next[2 * group] = x ^ y ^ z;
        next[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      level = next;
    end
    result.carry = level[1];
    result.sum = level[0];
    return result;
  endfunction

  // a1 * b1 + a2 * b2 + offset, or a1 * b1 - a2 * b2 + offset with subtract set. Each a
  // is Booth coded, so the narrower operand should go there.
  function automatic carry_save_t product_sum(logic signed [15:0] a1, logic signed [15:0] b1,
                                              logic signed [15:0] a2, logic signed [15:0] b2,
                                              logic subtract, logic [31:0] offset);
    return compress({offset, booth_rows(a2, b2, subtract), booth_rows(a1, b1, 1'b0)});
  endfunction

endpackage
