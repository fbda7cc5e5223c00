// Radix-2^2 single-path delay feedback FFT engine, one point a cycle, for the forward and
// the inverse transforms. Bursts of POINTS points enter in natural order and leave in
// bit-reversed order fft_latency(POINTS) cycles later, each point with its output position.
// Every stage and multiplier has its own clock gate, open only while it holds or receives
// points, and the delay line of stage 1 sits in a two-port macro.
module ddm_fft #(parameter int POINTS = 256) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [11:0] in_re,
  input  logic [11:0] in_im,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [$clog2(POINTS)-1:0] out_position,
  output logic [11:0] out_re,
  output logic [11:0] out_im
);

  localparam int STAGES = $clog2(POINTS);

  logic                input_clk;
  logic                input_valid;
  logic [1:0]          input_kind;
  logic [STAGES-1:0]   input_position;
  logic signed [11:0]  input_re;
  logic signed [11:0]  input_im;

  logic                feed_valid [1:STAGES];
  logic [1:0]          feed_kind [1:STAGES];
  logic [STAGES-1:0]   feed_position [1:STAGES];
  logic signed [11:0]  feed_re [1:STAGES];
  logic signed [11:0]  feed_im [1:STAGES];

  logic                stage_valid [1:STAGES];
  logic [1:0]          stage_kind [1:STAGES];
  logic [STAGES-1:0]   stage_position [1:STAGES];
  logic signed [11:0]  stage_re [1:STAGES];
  logic signed [11:0]  stage_im [1:STAGES];
  logic                stage_active [1:STAGES];
  logic                stage_clk [1:STAGES];
  logic [23:0]         delay_in [1:STAGES];
  logic [23:0]         delay_out [1:STAGES];

  logic [7:0]          ram_write_address;
  logic [7:0]          ram_read_address;
  logic [23:0]         ram_write_data;
  logic [31:0]         ram_read_data;

  logic [STAGES-1:0]   idle_count;

  // Input register. Like every gate of the engine, this one is open during reset.
  ddm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid | input_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_kind <= in_kind;
    input_position <= input_valid ? input_position + 1'b1 : '0;
    input_re <= in_re;
    input_im <= in_im;
  end

  assign feed_valid[1] = input_valid;
  assign feed_kind[1] = input_kind;
  assign feed_position[1] = input_position;
  assign feed_re[1] = input_re;
  assign feed_im[1] = input_im;

  // Stages, with a twiddle multiplier after stages 2, 4 and 6
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    ddm_fft_stage #(
      .POINTS (POINTS),
      .STAGE  (s)
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (feed_valid[s]),
      .in_kind      (feed_kind[s]),
      .in_position  (feed_position[s]),
      .in_re        (feed_re[s]),
      .in_im        (feed_im[s]),
      .out_valid    (stage_valid[s]),
      .out_kind     (stage_kind[s]),
      .out_position (stage_position[s]),
      .out_re       (stage_re[s]),
      .out_im       (stage_im[s]),
      .active       (stage_active[s]),
      .stage_clk    (stage_clk[s]),
      .delay_in     (delay_in[s]),
      .delay_out    (delay_out[s])
    );

    if (s > 1 && (POINTS >> s) >= 32) begin : g_ring
      ddm_fft_ring #(
        .DEPTH (POINTS >> s)
      ) u_delay (
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .stage_clk  (stage_clk[s]),
        .write_data (delay_in[s]),
        .read_data  (delay_out[s])
      );
    end else if (s > 1) begin : g_shift
      ddm_fft_shift #(
        .DEPTH (POINTS >> s)
      ) u_delay (
        .stage_clk  (stage_clk[s]),
        .write_data (delay_in[s]),
        .read_data  (delay_out[s])
      );
    end

    if (s < STAGES && (s == 2 || s == 4 || s == 6)) begin : g_twiddle
      ddm_fft_twiddle #(
        .POINTS (POINTS),
        .BLOCK  (POINTS >> (s - 2))
      ) u_twiddle (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (stage_valid[s]),
        .in_kind      (stage_kind[s]),
        .in_position  (stage_position[s]),
        .in_re        (stage_re[s]),
        .in_im        (stage_im[s]),
        .out_valid    (feed_valid[s + 1]),
        .out_kind     (feed_kind[s + 1]),
        .out_position (feed_position[s + 1]),
        .out_re       (feed_re[s + 1]),
        .out_im       (feed_im[s + 1])
      );
    end else if (s < STAGES) begin : g_link
      assign feed_valid[s + 1] = stage_valid[s];
      assign feed_kind[s + 1] = stage_kind[s];
      assign feed_position[s + 1] = stage_position[s];
      assign feed_re[s + 1] = stage_re[s];
      assign feed_im[s + 1] = stage_im[s];
    end
  end

  // Stage 1 delay line in the two-port macro. Besides the memory, the loop holds three
  // flops: the write register, the macro output and the capture register of the
  // wrapper. Reading POINTS/2 - 3 words behind the write address (125 for 256 points)
  // closes the loop at exactly POINTS/2 cycles, and the two addresses never meet.
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_address <= 8'd0;
    end else begin
      ram_write_address <= ram_write_address + 8'd1;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    ram_write_data <= delay_in[1];
  end

  assign ram_read_address = ram_write_address - 8'(POINTS / 2 - 3);

  ddm_sram_2p_256x32 u_delay128 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (stage_active[1]),
    .write_address (ram_write_address),
    .write_data    ({8'd0, ram_write_data}),
    .read_enable   (stage_active[1]),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  assign delay_out[1] = ram_read_data[23:0];

  // Outputs
  assign out_valid = stage_valid[STAGES];
  assign out_kind = stage_kind[STAGES];
  assign out_position = stage_position[STAGES];
  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

  // Burst rules. The counter feeds only the assertions, so synthesis removes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= STAGES'(POINTS / 2);
    end else if (in_valid) begin
      idle_count <= '0;
    end else if (idle_count != STAGES'(POINTS / 2)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && in_valid && !input_valid) begin
      assert (idle_count == STAGES'(POINTS / 2))
        else $error("ddm_fft: burst after a gap of %0d cycles, below %0d", idle_count, POINTS / 2);
    end
    if (rst_n && !in_valid && input_valid) begin
      assert (&input_position)
        else $error("ddm_fft: burst ended after %0d points", input_position + 1);
    end
    if (rst_n && in_valid && input_valid && !(&input_position)) begin
      assert (in_kind == input_kind)
        else $error("ddm_fft: in_kind changed within a burst");
    end
  end

endmodule
