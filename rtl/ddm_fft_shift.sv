// Shift-register delay line for the short spans
module ddm_fft_shift #(
  parameter int DEPTH = 16
) (
  input  logic        stage_clk,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  logic [23:0] taps [DEPTH];

  always_ff @(posedge stage_clk) begin
    taps[0] <= write_data;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= taps[i - 1];
    end
  end

  assign read_data = taps[DEPTH - 1];

endmodule
