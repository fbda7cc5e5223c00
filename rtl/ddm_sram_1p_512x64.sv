// Single-port 512x64 SRAM with registered read data
//
// Read data leaves the macro after its clock edge and goes straight into a
// capture register with no logic between, so an access issued in cycle c
// gives read_data in cycle c + 2. With SPLIT_CAPTURE the upper half of the
// capture register has a gate of its own, which opens only when read_upper is
// high in cycle c + 1.
module ddm_sram_1p_512x64 #(
  parameter bit SPLIT_CAPTURE = 1'b0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write,
  input  logic              read_upper,
  input  logic [8:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_issued;
  logic        capture_clk;

  // memory enable held low during scan shift
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  ddm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data[31:0] <= macro_data[31:0];
  end

  // upper half
  logic upper_clk;

  if (SPLIT_CAPTURE) begin : g_split
    ddm_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (read_issued & read_upper),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );
  end else begin : g_whole
    assign upper_clk = capture_clk;
  end

  always_ff @(posedge upper_clk) begin
    read_data[63:32] <= macro_data[63:32];
  end

endmodule
