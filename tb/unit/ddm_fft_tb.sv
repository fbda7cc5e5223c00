// Unit testbench of the FFT engine, run from tb/unit/check_fft.py
`timescale 1ns / 1ps

module ddm_fft_tb;

  import ddm_fft_pkg::*;

  parameter int POINTS = 256;

  localparam int LATENCY = fft_latency(POINTS);
  localparam int LINES = 1 << 17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_kind = 2'd0;
  logic [11:0] in_re = 12'd0;
  logic [11:0] in_im = 12'd0;
  logic        out_valid;
  logic [1:0]  out_kind;
  logic [$clog2(POINTS)-1:0] out_position;
  logic [11:0] out_re;
  logic [11:0] out_im;

  // Stimulus lines: code (0 idle, 1 point, 2 reset, f end), kind, re, im.
  // Expected lines: code (1 point, f end), kind, position, re, im.
  logic [31:0] stimulus [LINES];
  logic [39:0] expected [LINES];

  string vectors;
  int    cycle = 0;
  int    stimulus_index = 0;
  int    expected_index = 0;
  int    points_in = 0;
  int    points_total = 0;
  int    errors = 0;
  int    end_cycle = -1;
  int    starts [$];
  logic  running = 1'b0;
  logic  previous_valid = 1'b0;
  int    previous_position = 0;

  ddm_fft #(
    .POINTS (POINTS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_re        (in_re),
    .in_im        (in_im),
    .out_valid    (out_valid),
    .out_kind     (out_kind),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  always #4 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors=FOLDER");
      $finish;
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Outputs are checked and inputs driven at the falling edge, so both belong to the
  // cycle that the next rising edge closes.
  always @(negedge clk) begin
    if (running) begin
      // Check the output
      if (out_valid) begin
        logic [39:0] line;
        line = expected[expected_index];
        if (line[39:36] != 4'h1) begin
          fail($sformatf("output beyond the expected points, position %0d", out_position));
        end else if (out_kind != line[33:32] || 32'(out_position) != 32'(line[31:24])
                     || out_re != line[23:12] || out_im != line[11:0]) begin
          fail($sformatf("point %0d: got kind %0d position %0d (%0d, %0d), expected kind %0d position %0d (%0d, %0d)",
                         expected_index, out_kind, out_position, $signed(out_re), $signed(out_im),
                         line[33:32], line[31:24], $signed(line[23:12]), $signed(line[11:0])));
        end
        if (out_position == 0) begin
          if (starts.size() == 0) begin
            fail("output position 0 without an input burst");
          end else if (cycle - starts[0] != LATENCY) begin
            fail($sformatf("burst came out %0d cycles after its input, expected %0d", cycle - starts[0], LATENCY));
            void'(starts.pop_front());
          end else begin
            void'(starts.pop_front());
          end
        end else if (!previous_valid || 32'(out_position) != previous_position + 1) begin
          fail($sformatf("position %0d does not follow the previous output", out_position));
        end
        expected_index++;
      end else if (previous_valid && previous_position != POINTS - 1) begin
        fail($sformatf("output stopped after position %0d", previous_position));
      end
      previous_valid = out_valid;
      previous_position = 32'(out_position);

      // Drive the next input. A reset drops whatever the engine holds.
      rst_n = 1'b1;
      if (stimulus[stimulus_index][31:28] == 4'hf) begin
        in_valid = 1'b0;
        if (end_cycle < 0) begin
          end_cycle = cycle;
        end
      end else if (stimulus[stimulus_index][31:28] == 4'h2) begin
        rst_n = 1'b0;
        in_valid = 1'b0;
        starts.delete();
        points_in = 0;
        previous_valid = 1'b0;
        stimulus_index++;
      end else begin
        in_valid = stimulus[stimulus_index][28];
        in_kind = stimulus[stimulus_index][25:24];
        in_re = stimulus[stimulus_index][23:12];
        in_im = stimulus[stimulus_index][11:0];
        if (in_valid) begin
          if (points_in % POINTS == 0) begin
            starts.push_back(cycle);
          end
          points_in++;
          points_total++;
        end
        stimulus_index++;
      end

      cycle++;
      if (end_cycle >= 0 && cycle > end_cycle + LATENCY + POINTS + 16) begin
        if (expected[expected_index][39:36] != 4'hf) begin
          fail($sformatf("only %0d points came out", expected_index));
        end
        $display("%0d points in, %0d points checked, %0d errors, latency %0d", points_total, expected_index, errors, LATENCY);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

  // Watchdog
  initial begin
    #(8 * (LINES + 4 * LATENCY));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
