// Smoke test of the whole block on a case folder written by ddm_smoke.py
`timescale 1ns/1ps

module ddm_smoke_tb #(
  parameter int POINTS = 256
);

  localparam int FRAME_WORDS    = 3 + 4 * POINTS;
  localparam int SAMPLE_SPACING = 6;
  localparam int RESET_CYCLES   = 10;
  localparam int DRAIN_CYCLES   = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [19:0] rep_data = '0;
  logic        rep_valid = 1'b0;
  logic        rep_last = 1'b0;
  logic        rep_ready;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_last;
  logic [7:0]  scan_out;

  ddm #(
    .FFT_POINTS (POINTS)
  ) dut (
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
    .map_ready (1'b1),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #4.0725 clk = ~clk;

  // case
  string       folder = "build/ctrl/smoke";
  logic [31:0] params [16];
  logic [7:0]  samples [1 << 16];
  logic [31:0] packets [1 << 16];
  logic [31:0] frames [1 << 16];

  int cycle = 0;
  int packet_index = 0;
  int word_count = 0;
  int frames_received = 0;
  int errors = 0;
  int t0_count = 0;
  int pass_count = 0;

  initial begin
    void'($value$plusargs("case=%s", folder));
    foreach (params[i]) params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/packets.hex"}, packets);
    $readmemh({folder, "/frames.hex"}, frames);
    if (params[0] == 0) begin
      $display("BENCH FAIL: no case in %s", folder);
      $finish;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs change on the falling edge
  always @(negedge clk) begin
    rst_n <= cycle >= RESET_CYCLES;
  end

  always @(negedge clk) begin
    int offset;
    offset = cycle - (RESET_CYCLES + SAMPLE_SPACING);
    smp_valid <= 1'b0;
    if (offset >= 0 && offset % SAMPLE_SPACING == 0 && offset / SAMPLE_SPACING < params[0]) begin
      smp_valid <= 1'b1;
      smp_data  <= samples[offset / SAMPLE_SPACING];
    end
  end

  // packets, one word a cycle while rep_ready allows
  always @(posedge clk) begin
    if (rep_valid && rep_ready) begin
      packet_index <= packet_index + 1;
    end
  end

  always @(negedge clk) begin
    logic [31:0] entry;
    int          index;
    index = packet_index;
    rep_valid <= 1'b0;
    if (cycle >= RESET_CYCLES) begin
      entry = packets[index];
      while (entry[31:28] == 4'h1 && cycle >= RESET_CYCLES + SAMPLE_SPACING * (1 + int'(entry[27:0]))) begin
        index++;
        entry = packets[index];
      end
      packet_index <= index;
      if (entry[31:28] == 4'h2) begin
        rep_valid <= 1'b1;
        rep_data  <= entry[19:0];
        rep_last  <= entry[20];
      end
    end
  end

  // frames
  always @(posedge clk) begin
    if (rst_n && map_valid) begin
      if (map_data !== frames[word_count]) begin
        if (errors < 10) begin
          $display("frame %0d word %0d: got %08x, expected %08x", word_count / FRAME_WORDS,
                   word_count % FRAME_WORDS, map_data, frames[word_count]);
        end
        errors <= errors + 1;
      end
      if (map_last !== (word_count % FRAME_WORDS == FRAME_WORDS - 1)) begin
        $display("map_last wrong at word %0d", word_count);
        errors <= errors + 1;
      end
      if (map_last) begin
        frames_received <= frames_received + 1;
      end
      word_count <= word_count + 1;
    end
  end

  // schedule probes
  int       t0_cycle = 0;
  int       burst_cycle [3] = '{0, 0, 0};
  int       last_write = 0;
  int       pass_t0 = 0;
  logic     previous_valid = 1'b0;
  logic [1:0] previous_kind = '0;

  task automatic show_last_write();
    if (pass_count > 0) begin
      $display("last accumulator write of the pass at T0 + %0d", last_write - pass_t0);
    end
  endtask

  always @(posedge clk) begin
    previous_valid <= dut.in_valid;
    previous_kind  <= dut.in_kind;
    if (dut.window_update) begin
      t0_cycle <= cycle - 1;
      t0_count <= t0_count + 1;
    end
    if (dut.in_valid && (!previous_valid || dut.in_kind != previous_kind)) begin
      burst_cycle[dut.in_kind] <= cycle;
      $display("cycle %0d: burst kind %0d at T0 + %0d", cycle, dut.in_kind, cycle - t0_cycle);
    end
    if (dut.out_valid && dut.out_position == 0) begin
      $display("cycle %0d: output kind %0d, %0d cycles after its first input", cycle, dut.out_kind,
               cycle - burst_cycle[dut.out_kind]);
    end
    if (dut.pass_start) begin
      show_last_write();
      pass_count <= pass_count + 1;
      pass_t0    <= t0_cycle;
      $display("cycle %0d: pass_start at T0 + %0d", cycle, cycle - t0_cycle);
    end
    if ((dut.u_zoom.u_acc_a.enable || dut.u_zoom.u_acc_b.enable) && dut.u_zoom.u_acc_a.write) begin
      last_write <= cycle;
    end
  end

  // end of run
  always @(posedge clk) begin
    if (frames_received == int'(params[7]) && frames_received > 0) begin
      show_last_write();
      if (errors == 0) begin
        $display("%0d frames, %0d words match", frames_received, word_count);
        $display("BENCH PASS");
      end else begin
        $display("%0d mismatches", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (cycle > RESET_CYCLES + SAMPLE_SPACING * (int'(params[0]) + 2) + DRAIN_CYCLES) begin
      $display("timeout: %0d of %0d frames, %0d mismatches", frames_received, params[7], errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
