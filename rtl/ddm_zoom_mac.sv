// Complex multiply-accumulate and power of one code for the zoom
module ddm_zoom_mac (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               enabled,
  input  logic               matched,
  input  logic               first_window,
  input  logic               dump,
  input  logic               dump_pass,

  input  logic               lag_load,
  input  logic               multiply,
  input  logic               round,
  input  logic               accumulate,
  input  logic               square,
  input  logic               finish,

  input  logic signed [11:0] lag_re,
  input  logic signed [11:0] lag_im,
  input  logic signed [9:0]  phasor_re,
  input  logic signed [9:0]  phasor_im,

  input  logic [47:0]        read_data,
  output logic [47:0]        write_data,
  output logic [31:0]        power
);

  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;
  logic signed [21:0] re_by_re;
  logic signed [21:0] im_by_im;
  logic signed [21:0] re_by_im;
  logic signed [21:0] im_by_re;
  logic signed [13:0] product_re;
  logic signed [13:0] product_im;
  logic signed [15:0] sum_top;
  logic [30:0]        square_re;
  logic [30:0]        square_im;

  logic lag_clk;
  logic multiply_clk;
  logic round_clk;
  logic accumulate_clk;
  logic square_re_clk;
  logic square_im_clk;
  logic power_clk;

  // Clock gates
  ddm_clock_gate u_lag_gate (
    .clk       (clk),
    .enable    (lag_load & enabled),
    .scan_en   (scan_en),
    .gated_clk (lag_clk)
  );

  ddm_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply & enabled),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  ddm_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round & enabled),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  ddm_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate & enabled),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  ddm_clock_gate u_square_re_gate (
    .clk       (clk),
    .enable    (accumulate & first_window & dump),
    .scan_en   (scan_en),
    .gated_clk (square_re_clk)
  );

  ddm_clock_gate u_square_im_gate (
    .clk       (clk),
    .enable    (square & first_window & dump),
    .scan_en   (scan_en),
    .gated_clk (square_im_clk)
  );

  ddm_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (finish & dump_pass),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  // Lag operand, zero without a replica so the products are zero
  always_ff @(posedge lag_clk) begin
    operand_re <= matched ? lag_re : '0;
    operand_im <= matched ? lag_im : '0;
  end

  // Partial products
  always_ff @(posedge multiply_clk) begin
    re_by_re <= operand_re * phasor_re;
    im_by_im <= operand_im * phasor_im;
    re_by_im <= operand_re * phasor_im;
    im_by_re <= operand_im * phasor_re;
  end

  // Sum and round half up. A rounded product stays within 8176 in magnitude,
  // so bits 22 and 21 of the sum agree and 14 bits are kept.
  logic signed [22:0] full_re;
  logic signed [22:0] full_im;

  assign full_re = 23'(re_by_re) - 23'(im_by_im) + 23'sd128;
  assign full_im = 23'(re_by_im) + 23'(im_by_re) + 23'sd128;

  always_ff @(posedge round_clk) begin
    product_re <= full_re[21:8];
    product_im <= full_im[21:8];
  end

  // Accumulate, or restart in the first window of a block
  logic [23:0] previous_re;
  logic [23:0] previous_im;

  assign previous_re = first_window ? '0 : read_data[23:0];
  assign previous_im = first_window ? '0 : read_data[47:24];

  always_ff @(posedge accumulate_clk) begin
    write_data[23:0]  <= previous_re + 24'(product_re);
    write_data[47:24] <= previous_im + 24'(product_im);
  end

  // Power of the finished sum from its top 16 bits. One squarer serves both
  // parts, since the read data hold for the two cycles of the entry.
  logic signed [31:0] full_square;

  assign sum_top = accumulate ? read_data[23:8] : read_data[47:32];
  assign full_square = sum_top * sum_top;

  always_ff @(posedge square_re_clk) begin
    square_re <= full_square[30:0];
  end

  always_ff @(posedge square_im_clk) begin
    square_im <= full_square[30:0];
  end

  always_ff @(posedge power_clk) begin
    power <= dump ? 32'(square_re) + 32'(square_im) : '0;
  end

endmodule
