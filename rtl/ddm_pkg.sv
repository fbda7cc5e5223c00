// Sizes that follow the FFT length, shared by the control units
package ddm_pkg;

  // engine burst kinds
  localparam logic [1:0] KIND_FORWARD   = 2'd0;
  localparam logic [1:0] KIND_INVERSE_A = 2'd1;
  localparam logic [1:0] KIND_INVERSE_B = 2'd2;

  function automatic int lag_count(int points);
    return points / 8;
  endfunction

  function automatic int window_advance(int points);
    return points - points / 8;
  endfunction

  // closest T0 spacing at one sample every six cycles
  function automatic int window_spacing(int points);
    return 6 * window_advance(points);
  endfunction

endpackage
