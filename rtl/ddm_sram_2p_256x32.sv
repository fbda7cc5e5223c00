// Two-port 256x32 SRAM, port A writes and port B reads
//
// Read data is captured in a register at the macro pins, so a read issued in
// cycle c gives read_data in cycle c + 2. The macro has no collision logic,
// so a read and a write of one address in one cycle is an error.
module ddm_sram_2p_256x32 (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic              read_enable,
  input  logic [7:0] read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_issued;
  logic        capture_clk;

  // memory enables held low during scan shift
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable & ~scan_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_enable & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  ddm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge clk) begin
    if (write_enable && read_enable && !scan_en) begin
      assert (write_address != read_address)
        else $error("two-port collision at address %0d", write_address);
    end
  end

endmodule
