// One butterfly stage of the engine, with its delay line outside on delay_in and delay_out.
// In the first SPAN points of every 2*SPAN the input goes into the delay line and the
// delay line output leaves the stage. In the second SPAN points the stored point and the
// input are combined, the sum leaves and the difference is stored. Odd stages are BF2I
// stages (so is the lone last stage of a 128-point engine), and even stages are BF2II
// stages, which take -j on the input in the lower half of their radix-4 block.
module ddm_fft_stage
  import ddm_fft_pkg::*;
#(
  parameter int POINTS = 256,
  parameter int STAGE = 1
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
  output logic signed [11:0]        out_im,
  output logic                      active,
  output logic                      stage_clk,
  output logic [23:0]               delay_in,
  input  logic [23:0]               delay_out
);

  localparam int WIDTH = $clog2(POINTS);
  localparam int SPAN = POINTS >> STAGE;
  localparam int SPAN_BIT = WIDTH - STAGE;

  logic [WIDTH-1:0]   count;
  logic [WIDTH-1:0]   next_count;
  logic [WIDTH-1:0]   position;
  logic               second_half;
  logic               leading;
  logic               rotate;
  logic               halve;
  logic               tail;
  logic [1:0]         tail_kind;
  logic signed [11:0] stored_re;
  logic signed [11:0] stored_im;
  logic signed [11:0] cross_re;
  logic signed [11:0] cross_im;
  logic signed [11:0] upper_re;
  logic signed [11:0] upper_im;
  logic signed [11:0] lower_re;
  logic signed [11:0] lower_im;

  // Stage clock. The gate is also open during reset, so that the flops behind it are
  // reset in simulation even when rst_n starts low and never falls.
  assign active = in_valid | tail | out_valid;

  ddm_clock_gate u_gate (
    .clk       (clk),
    .enable    (active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Position of the point at the input, from the stage's own count so that the butterfly
  // controls come straight from flops. While the stage flushes its delay line after a
  // burst, the count runs on as if the next burst had started.
  assign position = count;
  assign second_half = position[SPAN_BIT];
  assign leading = position < WIDTH'(SPAN);

  // Back at zero when the flush ends, where the next burst starts
  assign next_count = (in_valid || (tail && position != WIDTH'(SPAN - 1))) ? position + 1'b1 : '0;

  // In the lower half of a radix-4 block the input is swapped and the adders take -j.
  // The swap has a flop of its own, which halves the load on the rotate bit of the count.
  if (STAGE % 2 == 0) begin : g_bf2ii
    logic swap;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        swap <= 1'b0;
      end else begin
        swap <= next_count[SPAN_BIT + 1] & next_count[SPAN_BIT];
      end
    end

    assign rotate = position[SPAN_BIT + 1];
    assign cross_re = swap ? in_im : in_re;
    assign cross_im = swap ? in_re : in_im;
  end else begin : g_bf2i
    assign rotate = 1'b0;
    assign cross_re = in_re;
    assign cross_im = in_im;
  end

  // Inverse transforms halve only in the first stage of each pair
  assign halve = (STAGE % 2 == 1) || (in_kind == 2'd0);

  // Butterfly, with -j on the input folded into the operand swap and the adders
  assign {stored_re, stored_im} = delay_out;
  assign upper_re = butterfly(stored_re, cross_re, 1'b0, halve);
  assign upper_im = butterfly(stored_im, cross_im, rotate, halve);
  assign lower_re = butterfly(stored_re, cross_re, 1'b1, halve);
  assign lower_im = butterfly(stored_im, cross_im, !rotate, halve);

  assign delay_in = second_half ? {lower_re, lower_im} : {in_re, in_im};

  // Control. The output lags the input by SPAN points, so in the first SPAN positions it
  // still carries the end of the previous burst, if there was one.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      tail <= 1'b0;
      tail_kind <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      count <= next_count;
      if (in_valid && (&position)) begin
        tail <= 1'b1;
        tail_kind <= in_kind;
      end else if (position == WIDTH'(SPAN - 1)) begin
        tail <= 1'b0;
      end
      out_valid <= leading ? tail : in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_position == count)
        else $error("ddm_fft_stage %0d: point at position %0d, count %0d", STAGE, in_position, count);
    end
  end

  // Output register
  always_ff @(posedge stage_clk) begin
    out_kind <= leading ? tail_kind : in_kind;
    out_position <= position - WIDTH'(SPAN);
    out_re <= second_half ? upper_re : stored_re;
    out_im <= second_half ? upper_im : stored_im;
  end

endmodule
