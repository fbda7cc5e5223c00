// Twiddle multiplier between two radix-4 pairs, for blocks of BLOCK points.
// The first cycle forms the four 12x12 products and the second adds, rounds and
// saturates them. Points that take W^0 skip the multiplier: their operands are held at
// zero and the point itself goes through the product registers scaled by 2048.
module ddm_fft_twiddle
  import ddm_fft_pkg::*;
#(
  parameter int POINTS = 256,
  parameter int BLOCK = 256
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [1:0]                in_kind,
  input  logic [$clog2(POINTS)-1:0] in_position,
  input  logic signed [11:0]        in_re,
  input  logic signed [11:0]        in_im,
  output logic                      out_valid,
  output logic [1:0]                out_kind,
  output logic [$clog2(POINTS)-1:0] out_position,
  output logic signed [11:0]        out_re,
  output logic signed [11:0]        out_im
);

  localparam int WIDTH = $clog2(POINTS);
  localparam int BLOCK_BITS = $clog2(BLOCK);

  logic                      active;
  logic                      gated_clk;
  logic [BLOCK_BITS-1:0]     block_position;
  logic [1:0]                next_quarter;
  logic                      next_multiply;
  logic signed [11:0]        rom_re;
  logic signed [11:0]        rom_im;
  logic                      multiply;
  logic signed [11:0]        twiddle_re;
  logic signed [11:0]        twiddle_im;
  logic signed [11:0]        operand_re;
  logic signed [11:0]        operand_im;
  logic                      product_valid;
  logic [1:0]                product_kind;
  logic [WIDTH-1:0]          product_position;
  logic signed [23:0]        multiplied_rr;
  logic signed [23:0]        multiplied_ii;
  logic signed [23:0]        multiplied_ri;
  logic signed [23:0]        multiplied_ir;
  logic signed [23:0]        bypass_re;
  logic signed [23:0]        bypass_im;
  logic signed [23:0]        product_rr;
  logic signed [23:0]        product_ii;
  logic signed [23:0]        product_ri;
  logic signed [23:0]        product_ir;

  // Clock gate
  assign active = in_valid | product_valid | out_valid;

  ddm_clock_gate u_gate (
    .clk       (clk),
    .enable    (active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The twiddle is looked up one point ahead, to keep the ROM out of the multiplier
  // cycle. A burst always ends on position POINTS-1, which leaves the registers set for
  // position 0, so the first point of a later burst finds them right.
  assign block_position = in_valid ? in_position[BLOCK_BITS-1:0] + 1'b1 : '0;
  assign next_quarter = block_position[BLOCK_BITS-1 -: 2];
  assign next_multiply = (next_quarter != 2'd0) && (block_position[BLOCK_BITS-3:0] != '0);

  ddm_twiddle_rom #(
    .BLOCK (BLOCK)
  ) u_rom (
    .position   (block_position),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply <= 1'b0;
      twiddle_re <= 12'sd0;
      twiddle_im <= 12'sd0;
    end else begin
      multiply <= next_multiply;
      twiddle_re <= rom_re;
      twiddle_im <= rom_im;
    end
  end

  // Products, with the operands isolated for W^0 and idle cycles
  assign operand_re = multiply ? in_re : 12'sd0;
  assign operand_im = multiply ? in_im : 12'sd0;
  assign multiplied_rr = operand_re * twiddle_re;
  assign multiplied_ii = operand_im * twiddle_im;
  assign multiplied_ri = operand_re * twiddle_im;
  assign multiplied_ir = operand_im * twiddle_re;
  assign bypass_re = {in_re[11], in_re, 11'd0};
  assign bypass_im = {in_im[11], in_im, 11'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_kind <= in_kind;
    product_position <= in_position;
    product_rr <= multiply ? multiplied_rr : bypass_re;
    product_ii <= multiplied_ii;
    product_ri <= multiplied_ri;
    product_ir <= multiply ? multiplied_ir : bypass_im;
  end

  // Sum, rounding and saturation
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_kind <= product_kind;
    out_position <= product_position;
    out_re <= twiddle_scale(25'(product_rr) - 25'(product_ii));
    out_im <= twiddle_scale(25'(product_ri) + 25'(product_ir));
  end

endmodule
