// Latency and rounding shared by the FFT engine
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

  // A difference can reach 4095, which still saturates after halving
  function automatic logic signed [11:0] butterfly_scale(logic signed [12:0] value, logic halve);
    logic signed [13:0] rounded;
    rounded = 14'(value) + 14'sd1;
    if (halve) begin
      return saturate(16'(rounded >>> 1));
    end
    return saturate(16'(value));
  endfunction

  function automatic logic signed [11:0] twiddle_scale(logic signed [24:0] value);
    logic signed [24:0] rounded;
    rounded = value + 25'sd1024;
    return saturate(16'(rounded >>> 11));
  endfunction

endpackage
