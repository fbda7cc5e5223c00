// Doppler zoom: rotates every lag by the 16 bin phasors and accumulates both
// codes coherently.
//
// A pass visits the entries e = 16m + b in order, two cycles an entry. Entry
// e is read from each accumulator in pass cycle 2e + 2 and written back in
// 2e + 5, so reads and writes of the single-port macros fall in alternate
// cycles. In the first window of a block the value read is a finished sum,
// which leaves for the map as power in 2e + 8 while the product alone is
// written.
module ddm_zoom #(
  parameter int FFT_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        pass_first_window,
  input  logic [1:0]  pass_enabled,
  input  logic [1:0]  pass_matched,
  input  logic [1:0]  pass_dump,
  input  logic [15:0] pass_center,
  input  logic [15:0] pass_spacing,

  output logic [4:0]  zoom_lag_position,
  output logic        zoom_lag_read,
  input  logic [11:0] lag_a_re,
  input  logic [11:0] lag_a_im,
  input  logic [11:0] lag_b_re,
  input  logic [11:0] lag_b_im,

  output logic        dump_request,
  output logic [31:0] dump_power_a,
  output logic [31:0] dump_power_b
);

  localparam int LAGS = FFT_POINTS / 8;
  localparam int ENTRIES = LAGS * 16;
  localparam int PASS_CYCLES = 2 * ENTRIES;
  localparam int LAST_CYCLE = PASS_CYCLES + 5;
  localparam int COUNT_BITS = $clog2(LAST_CYCLE + 2);
  localparam int POSITION_TOP = $clog2(PASS_CYCLES) - 1;

  logic                  running;
  logic [COUNT_BITS-1:0] pass_cycle;
  logic [7:0]            stage;
  logic                  lag_load;
  logic                  dump_pass;
  logic [1:0]            read_codes;

  logic                  count_enable;
  logic                  count_clk;
  logic                  phase_clk;
  logic                  bin_clk;
  logic                  address_clk;

  assign dump_pass = pass_first_window & (pass_dump != 2'b00);
  assign read_codes = pass_first_window ? pass_dump : pass_enabled;

  // Pass sequencing. The pass clock runs from pass_start until stage 7 of the
  // last entry, so every stage bit is low again when it stops. The gates of the
  // phase state, the accumulator address and both multiply-accumulates take the
  // free clock and this gate's enable in their own, which opens them in the same
  // cycles as a gate below this one would, one gate deep instead of two.
  assign count_enable = pass_start | running | ~rst_n;

  ddm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
    end else if (pass_start) begin
      pass_cycle <= '0;
    end else begin
      pass_cycle <= pass_cycle + 1'b1;
    end
  end

  // stage[k] is high in cycle 2e + k of every entry e
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= '0;
      zoom_lag_read <= 1'b0;
      lag_load <= 1'b0;
      dump_request <= 1'b0;
    end else begin
      if (pass_start) begin
        running <= 1'b1;
      end else if (pass_cycle == COUNT_BITS'(LAST_CYCLE)) begin
        running <= 1'b0;
      end

      stage[0] <= pass_start
                | (running & pass_cycle[0] & (pass_cycle < COUNT_BITS'(PASS_CYCLES - 1)));
      stage[7:1] <= stage[6:0];

      // Lags are read over pass cycles 32m to 32m + 31 and registered in the
      // first of them.
      zoom_lag_read <= pass_start
                     | (zoom_lag_read & (pass_cycle != COUNT_BITS'(PASS_CYCLES - 1)));
      lag_load <= pass_start
                | (zoom_lag_read & (pass_cycle[4:0] == 5'd31)
                   & (pass_cycle != COUNT_BITS'(PASS_CYCLES - 1)));

      dump_request <= stage[4] & dump_pass;
    end
  end

  assign zoom_lag_position = 5'(pass_cycle[POSITION_TOP:5]);

  // Phase state, n*c and n*s of the window
  logic [15:0] center_phase;
  logic [15:0] spacing_phase;
  logic [15:0] bin_phase;

  // pass_start and the reset both open the pass gate too
  ddm_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (pass_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_phase <= '0;
      spacing_phase <= '0;
    end else if (pass_first_window) begin
      center_phase <= '0;
      spacing_phase <= '0;
    end else begin
      center_phase <= center_phase + pass_center;
      spacing_phase <= spacing_phase + pass_spacing;
    end
  end

  // Bin phase, stepping by n*s from bin 0
  ddm_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (count_enable & stage[0]),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    if (pass_cycle[4:1] == 4'd0) begin
      bin_phase <= center_phase - {spacing_phase[12:0], 3'b000};
    end else begin
      bin_phase <= bin_phase + spacing_phase;
    end
  end

  // Phasor P = (C, -S), registered in each multiply-accumulate
  logic [7:0]        phasor_index;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;
  logic signed [9:0] minus_sine;

  assign phasor_index = bin_phase[15:8] + 8'(bin_phase[7]);

  ddm_phasor_rom u_phasor_rom (
    .index  (phasor_index),
    .cosine (cosine),
    .sine   (sine)
  );

  assign minus_sine = -sine;

  // Accumulator access, read in stage 1 and write in stage 4
  logic [8:0]  acc_address;
  logic [1:0]  acc_enable;
  logic        acc_write;
  logic [8:0]  entry;
  logic [47:0] read_data_a;
  logic [47:0] read_data_b;
  logic [47:0] write_data_a;
  logic [47:0] write_data_b;
  logic [63:0] word_a;
  logic [63:0] word_b;

  assign entry = 9'(pass_cycle >> 1);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= '0;
      acc_write <= 1'b0;
    end else if (stage[1]) begin
      acc_enable <= read_codes;
      acc_write <= 1'b0;
    end else if (stage[4]) begin
      acc_enable <= pass_enabled;
      acc_write <= 1'b1;
    end else begin
      acc_enable <= '0;
      acc_write <= 1'b0;
    end
  end

  ddm_clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((count_enable & (stage[1] | stage[4])) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_address <= '0;
    end else if (stage[1]) begin
      acc_address <= entry;
    end else begin
      acc_address <= entry - 9'd2;
    end
  end

  // Code B's copy of the address and write strobe is clocked only in passes
  // that access code B's accumulator, so its macro pins and their hold buffers
  // stay still while code B is off.
  logic [8:0] acc_b_address;
  logic       acc_b_write;
  logic       address_b_clk;

  ddm_clock_gate u_address_b_gate (
    .clk       (clk),
    .enable    ((count_enable & (stage[1] | stage[4]) & (pass_enabled[1] | pass_dump[1])) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_b_clk)
  );

  always_ff @(posedge address_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_b_address <= '0;
      acc_b_write <= 1'b0;
    end else if (stage[1]) begin
      acc_b_address <= entry;
      acc_b_write <= 1'b0;
    end else begin
      acc_b_address <= entry - 9'd2;
      acc_b_write <= 1'b1;
    end
  end

  ddm_sram_1p_512x64 u_acc_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (acc_enable[0]),
    .write      (acc_write),
    .read_upper (1'b1),
    .address    (acc_address),
    .write_data ({16'b0, write_data_a}),
    .read_data  (word_a)
  );

  ddm_sram_1p_512x64 u_acc_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (acc_enable[1]),
    .write      (acc_b_write),
    .read_upper (1'b1),
    .address    (acc_b_address),
    .write_data ({16'b0, write_data_b}),
    .read_data  (word_b)
  );

  assign read_data_a = word_a[47:0];
  assign read_data_b = word_b[47:0];

  // Multiply-accumulate, one a code
  ddm_zoom_mac u_mac_a (
    .clk          (clk),
    .unit_enable  (count_enable),
    .scan_en      (scan_en),
    .enabled      (pass_enabled[0]),
    .matched      (pass_matched[0]),
    .first_window (pass_first_window),
    .dump         (pass_dump[0]),
    .lag_load     (lag_load),
    .phasor_load  (stage[1]),
    .multiply     (stage[2]),
    .round        (stage[3]),
    .accumulate   (stage[4]),
    .square       (stage[5]),
    .finish       (stage[6]),
    .store        (stage[7]),
    .lag_re       (lag_a_re),
    .lag_im       (lag_a_im),
    .cosine       (cosine),
    .minus_sine   (minus_sine),
    .read_data    (read_data_a),
    .write_data   (write_data_a),
    .power        (dump_power_a)
  );

  ddm_zoom_mac u_mac_b (
    .clk          (clk),
    .unit_enable  (count_enable),
    .scan_en      (scan_en),
    .enabled      (pass_enabled[1]),
    .matched      (pass_matched[1]),
    .first_window (pass_first_window),
    .dump         (pass_dump[1]),
    .lag_load     (lag_load),
    .phasor_load  (stage[1]),
    .multiply     (stage[2]),
    .round        (stage[3]),
    .accumulate   (stage[4]),
    .square       (stage[5]),
    .finish       (stage[6]),
    .store        (stage[7]),
    .lag_re       (lag_b_re),
    .lag_im       (lag_b_im),
    .cosine       (cosine),
    .minus_sine   (minus_sine),
    .read_data    (read_data_b),
    .write_data   (write_data_b),
    .power        (dump_power_b)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && pass_start) begin
      assert (!running)
        else $error("zoom pass started while the previous pass runs");
    end
    if (rst_n && pass_start && !pass_first_window) begin
      assert (pass_dump == 2'b00)
        else $error("dump requested outside the first window of a block");
    end
  end

endmodule
