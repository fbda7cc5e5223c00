// Correlator: stores the forward output as the window spectrum and feeds the
// engine with the forward samples and with conj(S)*R for each inverse burst.
//
// The engine output is registered once here. That register writes the
// spectrum in bin order and also serves the lag buffers. An inverse run reads
// the spectrum and the active replica bank in bin order for code A and then
// code B, 512 cycles in all, with the reads of a code left out when its
// burst is.
module ddm_correlate
  import ddm_pkg::*;
  import ddm_fft_pkg::carry_save_t;
  import ddm_fft_pkg::product_sum;
  import ddm_fft_pkg::saturate;
#(
  parameter int POINTS = 256
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // schedule
  input  logic                          inverse_start,
  input  logic [1:0]                    inverse_codes,

  // forward samples
  input  logic                          forward_valid,
  input  logic [7:0]                    forward_sample,

  // replica banks
  output logic                          bank_read_a,
  output logic                          bank_read_b,
  output logic [7:0]                    bank_read_index,
  input  logic [19:0]                   bank_data_a,
  input  logic [19:0]                   bank_data_b,

  // engine
  output logic                          in_valid,
  output logic [1:0]                    in_kind,
  output logic [11:0]                   in_re,
  output logic [11:0]                   in_im,
  input  logic                          out_valid,
  input  logic [1:0]                    out_kind,
  input  logic [$clog2(POINTS)-1:0]     out_position,
  input  logic [11:0]                   out_re,
  input  logic [11:0]                   out_im,

  // registered engine output for the lag buffers
  output logic [11:0]                   result_re,
  output logic [11:0]                   result_im
);

  localparam int INDEX_BITS = $clog2(POINTS);

  // engine output register and spectrum write
  logic                  output_clk;
  logic                  spectrum_write;
  logic [INDEX_BITS-1:0] spectrum_address;
  logic [INDEX_BITS-1:0] bin;

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      bin[bit_index] = out_position[INDEX_BITS - 1 - bit_index];
    end
  end

  // Gates in front of reset flops stay open while rst_n is low. The
  // synchronized reset can be low from power-up with no falling edge, and
  // the flops behind a closed gate would then keep their power-up state.
  ddm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (out_valid | spectrum_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write <= 1'b0;
    end else begin
      spectrum_write <= out_valid && out_kind == KIND_FORWARD;
    end
  end

  always_ff @(posedge output_clk) begin
    spectrum_address <= bin;
    result_re        <= out_re;
    result_im        <= out_im;
  end

  // inverse run
  logic                  read_clk;
  logic                  reading;
  logic                  reading_b;
  logic                  run_b;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_spectrum;
  logic                  read_last;
  logic [31:0]           spectrum_data;

  assign read_last       = read_index == INDEX_BITS'(POINTS - 1);
  assign bank_read_index = 8'(read_index);

  ddm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (inverse_start | reading | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      reading_b     <= 1'b0;
      run_b         <= 1'b0;
      read_index    <= '0;
      read_spectrum <= 1'b0;
      bank_read_a   <= 1'b0;
      bank_read_b   <= 1'b0;
    end else if (inverse_start) begin
      reading       <= 1'b1;
      reading_b     <= 1'b0;
      run_b         <= inverse_codes[1];
      read_index    <= '0;
      read_spectrum <= inverse_codes[0];
      bank_read_a   <= inverse_codes[0];
      bank_read_b   <= 1'b0;
    end else begin
      read_index <= read_index + 1'b1;
      if (read_last) begin
        reading       <= !reading_b;
        reading_b     <= 1'b1;
        read_spectrum <= !reading_b && run_b;
        bank_read_a   <= 1'b0;
        bank_read_b   <= !reading_b && run_b;
      end
    end
  end

  ddm_sram_2p_256x32 u_spectrum (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write),
    .write_address (8'(spectrum_address)),
    .write_data    ({8'd0, result_im, result_re}),
    .read_enable   (read_spectrum),
    .read_address  (8'(read_index)),
    .read_data     (spectrum_data)
  );

  // Read data two cycles later. The valid flags and codes are clocked only
  // while a read or a forward sample moves through them.
  logic pipe_clk;
  logic read_valid;
  logic read_code;
  logic operand_valid;
  logic operand_a;
  logic operand_b;
  logic multiply_valid;
  logic multiply_code;
  logic product_valid;
  logic product_code;
  logic sample_valid;

  ddm_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (read_spectrum | read_valid | operand_valid | multiply_valid | product_valid
                | forward_valid | sample_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      operand_valid  <= 1'b0;
      operand_a      <= 1'b0;
      operand_b      <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
      sample_valid   <= 1'b0;
    end else begin
      read_valid     <= read_spectrum;
      operand_valid  <= read_valid;
      operand_a      <= read_valid && !read_code;
      operand_b      <= read_valid && read_code;
      multiply_valid <= operand_valid;
      product_valid  <= multiply_valid;
      sample_valid   <= forward_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_code     <= bank_read_b;
    multiply_code <= operand_b;
    product_code  <= multiply_code;
  end

  // Operands of conj(S) * R, zero outside a run. The bank select and the
  // zeroing sit in front of these registers rather than in front of the
  // multipliers, because the select fans out to every partial product.
  logic               operand_clk;
  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;
  logic signed [9:0]  replica_re;
  logic signed [9:0]  replica_im;

  ddm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_valid | multiply_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    spectrum_re <= spectrum_data[11:0] & {12{operand_valid}};
    spectrum_im <= spectrum_data[23:12] & {12{operand_valid}};
    replica_re  <= (bank_data_a[19:10] & {10{operand_a}}) | (bank_data_b[19:10] & {10{operand_b}});
    replica_im  <= (bank_data_a[9:0] & {10{operand_a}}) | (bank_data_b[9:0] & {10{operand_b}});
  end

  // Sums of products with the rounding constant, in carry-save form. Below bit
  // 8 only the carry matters, so the low bits are added here and bits 22 to 8
  // are kept as two words. The replica is the narrower operand, so it is the
  // one Booth coded.
  logic        product_clk;
  carry_save_t next_re;
  carry_save_t next_im;
  logic [8:0]  low_re;
  logic [8:0]  low_im;
  logic [14:0] product_re_sum;
  logic [14:0] product_re_carry;
  logic        product_re_low;
  logic [14:0] product_im_sum;
  logic [14:0] product_im_carry;
  logic        product_im_low;

  assign next_re = product_sum(16'(replica_re), 16'(spectrum_re), 16'(replica_im), 16'(spectrum_im),
                               1'b0, 32'd128);
  assign next_im = product_sum(16'(replica_im), 16'(spectrum_re), 16'(replica_re), 16'(spectrum_im),
                               1'b1, 32'd128);
  assign low_re  = 9'(next_re.sum[7:0]) + 9'(next_re.carry[7:0]);
  assign low_im  = 9'(next_im.sum[7:0]) + 9'(next_im.carry[7:0]);

  ddm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (multiply_valid | product_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re_sum   <= next_re.sum[22:8];
    product_re_carry <= next_re.carry[22:8];
    product_re_low   <= low_re[8];
    product_im_sum   <= next_im.sum[22:8];
    product_im_carry <= next_im.carry[22:8];
    product_im_low   <= low_im[8];
  end

  // sum and saturation
  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;
  logic signed [11:0] correlation_re;
  logic signed [11:0] correlation_im;

  assign rounded_re     = product_re_sum + product_re_carry + 15'(product_re_low);
  assign rounded_im     = product_im_sum + product_im_carry + 15'(product_im_low);
  assign correlation_re = saturate(16'(rounded_re));
  assign correlation_im = saturate(16'(rounded_im));

  // Engine input, not registered here. The engine's input register serves as
  // the output register of this unit, so the operand registers above add no
  // cycle between the reads and the engine. Forward samples take a register
  // here, which keeps two cycles from forward_valid to the engine, as the
  // schedule expects.
  logic       sample_clk;
  logic [7:0] sample;
  logic [3:0] sample_i;
  logic [3:0] sample_q;

  ddm_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (forward_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= forward_sample;
  end

  assign sample_i = sample[7:4];
  assign sample_q = sample[3:0];

  assign in_valid = sample_valid || product_valid;
  assign in_kind  = !product_valid ? KIND_FORWARD : product_code ? KIND_INVERSE_B : KIND_INVERSE_A;
  assign in_re    = sample_valid ? {sample_i[3], sample_i, 7'd0} : correlation_re;
  assign in_im    = sample_valid ? {sample_q[3], sample_q, 7'd0} : correlation_im;

endmodule
