// Twiddle multiplier between two radix-4 pairs, for blocks of BLOCK points.
// The first cycle forms the real and imaginary parts of the product with their
// rounding constant in carry-save form, and the second adds the words of each and
// saturates. Points that take W^0 skip the multiplier: the twiddle is held at zero and
// the point itself goes through the product registers.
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
  logic                      product_valid;
  logic [1:0]                product_kind;
  logic [WIDTH-1:0]          product_position;
  carry_save_t               next_re;
  carry_save_t               next_im;
  logic [11:0]               low_re;
  logic [11:0]               low_im;
  logic [13:0]               product_re_sum;
  logic [13:0]               product_re_carry;
  logic                      product_re_low;
  logic [13:0]               product_im_sum;
  logic [13:0]               product_im_carry;
  logic                      product_im_low;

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

  // The twiddle rather than the point is forced to zero for W^0 and idle cycles. It is
  // registered here, so no gating sits between the stage output and the products.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply <= 1'b0;
      twiddle_re <= 12'sd0;
      twiddle_im <= 12'sd0;
    end else begin
      multiply <= next_multiply;
      twiddle_re <= next_multiply ? rom_re : 12'sd0;
      twiddle_im <= next_multiply ? rom_im : 12'sd0;
    end
  end

  // Products with the rounding constant. Below bit 11 only the carry matters, so the low
  // bits are added here and bits 24 to 11, which hold every result, are kept in
  // carry-save form.
  assign next_re = product_sum(16'(in_re), 16'(twiddle_re), 16'(in_im), 16'(twiddle_im), 1'b1, 32'd1024);
  assign next_im = product_sum(16'(in_re), 16'(twiddle_im), 16'(in_im), 16'(twiddle_re), 1'b0, 32'd1024);
  assign low_re = 12'(next_re.sum[10:0]) + 12'(next_re.carry[10:0]);
  assign low_im = 12'(next_im.sum[10:0]) + 12'(next_im.carry[10:0]);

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
    product_re_sum <= multiply ? next_re.sum[24:11] : {{2{in_re[11]}}, in_re};
    product_re_carry <= multiply ? next_re.carry[24:11] : 14'd0;
    product_re_low <= multiply & low_re[11];
    product_im_sum <= multiply ? next_im.sum[24:11] : {{2{in_im[11]}}, in_im};
    product_im_carry <= multiply ? next_im.carry[24:11] : 14'd0;
    product_im_low <= multiply & low_im[11];
  end

  // Sum and saturation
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
    out_re <= saturate(16'(signed'(product_re_sum + product_re_carry + 14'(product_re_low))));
    out_im <= saturate(16'(signed'(product_im_sum + product_im_carry + 14'(product_im_low))));
  end

endmodule
