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

  // read data two cycles later
  logic read_valid;
  logic read_code;
  logic operand_valid;
  logic operand_a;
  logic operand_b;
  logic product_valid;
  logic product_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      operand_valid <= 1'b0;
      operand_a     <= 1'b0;
      operand_b     <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      read_valid    <= read_spectrum;
      operand_valid <= read_valid;
      operand_a     <= read_valid && !read_code;
      operand_b     <= read_valid && read_code;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_code    <= bank_read_b;
    product_code <= operand_b;
  end

  // conj(S) * R, operands zero outside a run
  logic               product_clk;
  logic signed [11:0] spectrum_re;
  logic signed [11:0] spectrum_im;
  logic signed [9:0]  replica_re;
  logic signed [9:0]  replica_im;
  logic signed [21:0] product_rr;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_ri;
  logic signed [21:0] product_ir;

  assign spectrum_re = spectrum_data[11:0] & {12{operand_valid}};
  assign spectrum_im = spectrum_data[23:12] & {12{operand_valid}};
  assign replica_re  = (bank_data_a[19:10] & {10{operand_a}}) | (bank_data_b[19:10] & {10{operand_b}});
  assign replica_im  = (bank_data_a[9:0] & {10{operand_a}}) | (bank_data_b[9:0] & {10{operand_b}});

  ddm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid | product_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr <= spectrum_re * replica_re;
    product_ii <= spectrum_im * replica_im;
    product_ri <= spectrum_re * replica_im;
    product_ir <= spectrum_im * replica_re;
  end

  // sum, round and saturate
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic signed [11:0] correlation_re;
  logic signed [11:0] correlation_im;

  function automatic logic signed [11:0] round_saturate(logic signed [22:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((value + 23'sd128) >>> 8);
    if (rounded > 15'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -15'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  assign sum_re         = product_rr + product_ii;
  assign sum_im         = product_ri - product_ir;
  assign correlation_re = round_saturate(sum_re);
  assign correlation_im = round_saturate(sum_im);

  // engine input
  logic       input_clk;
  logic [3:0] sample_i;
  logic [3:0] sample_q;

  assign sample_i = forward_sample[7:4];
  assign sample_q = forward_sample[3:0];

  ddm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (forward_valid | product_valid | in_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kind  <= KIND_FORWARD;
    end else begin
      in_valid <= forward_valid || product_valid;
      in_kind  <= !product_valid ? KIND_FORWARD : product_code ? KIND_INVERSE_B : KIND_INVERSE_A;
    end
  end

  always_ff @(posedge input_clk) begin
    if (forward_valid) begin
      in_re <= {sample_i[3], sample_i, 7'd0};
      in_im <= {sample_q[3], sample_q, 7'd0};
    end else begin
      in_re <= correlation_re;
      in_im <= correlation_im;
    end
  end

endmodule
