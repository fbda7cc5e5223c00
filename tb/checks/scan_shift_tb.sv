// Scan shift of the netlist, with scan_in read from a file and scan_out printed every cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [19:0] rep_data = '0;
  logic        rep_valid = 1'b0;
  logic        rep_last = 1'b0;
  logic        rep_ready;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_last;
  logic        map_ready = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ddm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .rep_data  (rep_data),
    .rep_valid (rep_valid),
    .rep_last  (rep_last),
    .rep_ready (rep_ready),
    .map_data  (map_data),
    .map_valid (map_valid),
    .map_last  (map_last),
    .map_ready (map_ready),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      path = "scan_in.hex";
  int         cycles = 0;
  real        period_ns = 50.0;

  // scan_in changes at the falling edge and scan_out is read just before the rising edge
  initial begin
    void'($value$plusargs("stimulus=%s", path));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh(path, stimulus);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(period_ns / 2.0 - 1.0);
      $display("SHIFT %0d %b", cycle, scan_out);
      #1.0;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    $finish;
  end

endmodule
