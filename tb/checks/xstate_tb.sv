// Reset of the netlist from an unknown state with the functional settings
`timescale 1ns/1ps

module xstate_tb;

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
  logic        map_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  real period_ns = 8.145;
  int  idle_cycles = 2;
  int  reset_cycles = 4;
  int  after_cycles = 8;

  task automatic show(string phase, int cycle);
    $display("OUTPUTS %s %0d rep_ready=%b map_valid=%b map_last=%b scan_out=%b map_data=%b",
             phase, cycle, rep_ready, map_valid, map_last, scan_out, map_data);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Outputs are read at the falling edge, half a period after the rising edge that set them.
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    repeat (idle_cycles) @(negedge clk);
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= reset_cycles; cycle++) begin
      @(negedge clk);
      show("reset", cycle);
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= after_cycles; cycle++) begin
      @(negedge clk);
      show("released", cycle);
    end
    $display("XSTATE DONE");
    $finish;
  end

endmodule
