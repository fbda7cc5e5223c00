// Lourmarin-DDM delay-Doppler map processor
module ddm #(
  parameter int FFT_POINTS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic [19:0] rep_data,
  input  logic        rep_valid,
  input  logic        rep_last,
  output logic        rep_ready,
  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_last,
  input  logic        map_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(FFT_POINTS);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  logic reset_n;

  ddm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // samples
  logic       sample_valid;
  logic       window_last;
  logic       forward_start;
  logic       forward_valid;
  logic [7:0] forward_sample;

  ddm_sample_in #(
    .POINTS (FFT_POINTS)
  ) u_sample_in (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sample_valid   (sample_valid),
    .window_last    (window_last),
    .forward_start  (forward_start),
    .forward_valid  (forward_valid),
    .forward_sample (forward_sample)
  );

  // replicas and configuration
  logic        window_update;
  logic [15:0] window_slot;
  logic        slot_skip;
  logic [1:0]  matched;
  logic        packet_dropped;
  logic [15:0] shadow_center;
  logic [15:0] shadow_spacing;
  logic [7:0]  shadow_offset;
  logic [1:0]  shadow_enables;
  logic [7:0]  shadow_coherent;
  logic [9:0]  shadow_incoherent;
  logic        shadow_load;
  logic        bank_read_a;
  logic        bank_read_b;
  logic [7:0]  bank_read_index;
  logic [19:0] bank_data_a;
  logic [19:0] bank_data_b;

  ddm_replica_in #(
    .POINTS (FFT_POINTS)
  ) u_replica_in (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .rep_data          (rep_data),
    .rep_valid         (rep_valid),
    .rep_last          (rep_last),
    .rep_ready         (rep_ready),
    .window_update     (window_update),
    .window_slot       (window_slot),
    .slot_skip         (slot_skip),
    .matched           (matched),
    .packet_dropped    (packet_dropped),
    .shadow_center     (shadow_center),
    .shadow_spacing    (shadow_spacing),
    .shadow_offset     (shadow_offset),
    .shadow_enables    (shadow_enables),
    .shadow_coherent   (shadow_coherent),
    .shadow_incoherent (shadow_incoherent),
    .shadow_load       (shadow_load),
    .bank_read_a       (bank_read_a),
    .bank_read_b       (bank_read_b),
    .bank_read_index   (bank_read_index),
    .bank_data_a       (bank_data_a),
    .bank_data_b       (bank_data_b)
  );

  // sequencer
  logic        inverse_start;
  logic [1:0]  inverse_codes;
  logic        pass_start;
  logic        pass_first_window;
  logic [1:0]  pass_enabled;
  logic [1:0]  pass_matched;
  logic [1:0]  pass_dump;
  logic        pass_map_first;
  logic        pass_map_last;
  logic [15:0] pass_center;
  logic [15:0] pass_spacing;
  logic [15:0] pass_header_slot;
  logic [31:0] pass_header_counts;
  logic [31:0] pass_header_settings;

  ddm_sequencer #(
    .POINTS (FFT_POINTS)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .window_last          (window_last),
    .forward_start        (forward_start),
    .window_update        (window_update),
    .window_slot          (window_slot),
    .slot_skip            (slot_skip),
    .matched              (matched),
    .packet_dropped       (packet_dropped),
    .shadow_center        (shadow_center),
    .shadow_spacing       (shadow_spacing),
    .shadow_offset        (shadow_offset),
    .shadow_enables       (shadow_enables),
    .shadow_coherent      (shadow_coherent),
    .shadow_incoherent    (shadow_incoherent),
    .shadow_load          (shadow_load),
    .inverse_start        (inverse_start),
    .inverse_codes        (inverse_codes),
    .pass_start           (pass_start),
    .pass_first_window    (pass_first_window),
    .pass_enabled         (pass_enabled),
    .pass_matched         (pass_matched),
    .pass_dump            (pass_dump),
    .pass_map_first       (pass_map_first),
    .pass_map_last        (pass_map_last),
    .pass_center          (pass_center),
    .pass_spacing         (pass_spacing),
    .pass_header_slot     (pass_header_slot),
    .pass_header_counts   (pass_header_counts),
    .pass_header_settings (pass_header_settings)
  );

  // correlator and engine
  logic                  in_valid;
  logic [1:0]            in_kind;
  logic [11:0]           in_re;
  logic [11:0]           in_im;
  logic                  out_valid;
  logic [1:0]            out_kind;
  logic [INDEX_BITS-1:0] out_position;
  logic [11:0]           out_re;
  logic [11:0]           out_im;
  logic [11:0]           result_re;
  logic [11:0]           result_im;

  ddm_correlate #(
    .POINTS (FFT_POINTS)
  ) u_correlate (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .inverse_start   (inverse_start),
    .inverse_codes   (inverse_codes),
    .forward_valid   (forward_valid),
    .forward_sample  (forward_sample),
    .bank_read_a     (bank_read_a),
    .bank_read_b     (bank_read_b),
    .bank_read_index (bank_read_index),
    .bank_data_a     (bank_data_a),
    .bank_data_b     (bank_data_b),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_re           (in_re),
    .in_im           (in_im),
    .out_valid       (out_valid),
    .out_kind        (out_kind),
    .out_position    (out_position),
    .out_re          (out_re),
    .out_im          (out_im),
    .result_re       (result_re),
    .result_im       (result_im)
  );

  ddm_fft #(
    .POINTS (FFT_POINTS)
  ) u_fft (
    .clk          (clk),
    .rst_n        (reset_n),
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

  // lags
  logic [4:0]  zoom_lag_position;
  logic        zoom_lag_read;
  logic [11:0] lag_a_re;
  logic [11:0] lag_a_im;
  logic [11:0] lag_b_re;
  logic [11:0] lag_b_im;

  ddm_lag_buffer #(
    .POINTS (FFT_POINTS),
    .KIND   (ddm_pkg::KIND_INVERSE_A)
  ) u_lag_buffer_a (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_kind          (out_kind),
    .out_position      (out_position),
    .result_re         (result_re),
    .result_im         (result_im),
    .zoom_lag_read     (zoom_lag_read),
    .zoom_lag_position (zoom_lag_position),
    .lag_re            (lag_a_re),
    .lag_im            (lag_a_im)
  );

  ddm_lag_buffer #(
    .POINTS (FFT_POINTS),
    .KIND   (ddm_pkg::KIND_INVERSE_B)
  ) u_lag_buffer_b (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_kind          (out_kind),
    .out_position      (out_position),
    .result_re         (result_re),
    .result_im         (result_im),
    .zoom_lag_read     (zoom_lag_read),
    .zoom_lag_position (zoom_lag_position),
    .lag_re            (lag_b_re),
    .lag_im            (lag_b_im)
  );

  // zoom and map
  logic        dump_request;
  logic [31:0] dump_power_a;
  logic [31:0] dump_power_b;

  ddm_zoom #(
    .FFT_POINTS (FFT_POINTS)
  ) u_zoom (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_first_window (pass_first_window),
    .pass_enabled      (pass_enabled),
    .pass_matched      (pass_matched),
    .pass_dump         (pass_dump),
    .pass_center       (pass_center),
    .pass_spacing      (pass_spacing),
    .zoom_lag_position (zoom_lag_position),
    .zoom_lag_read     (zoom_lag_read),
    .lag_a_re          (lag_a_re),
    .lag_a_im          (lag_a_im),
    .lag_b_re          (lag_b_re),
    .lag_b_im          (lag_b_im),
    .dump_request      (dump_request),
    .dump_power_a      (dump_power_a),
    .dump_power_b      (dump_power_b)
  );

  ddm_map #(
    .FFT_POINTS (FFT_POINTS)
  ) u_map (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .pass_map_first       (pass_map_first),
    .pass_map_last        (pass_map_last),
    .pass_header_slot     (pass_header_slot),
    .pass_header_counts   (pass_header_counts),
    .pass_header_settings (pass_header_settings),
    .dump_request         (dump_request),
    .dump_power_a         (dump_power_a),
    .dump_power_b         (dump_power_b),
    .map_data             (map_data),
    .map_valid            (map_valid),
    .map_last             (map_last),
    .map_ready            (map_ready)
  );

endmodule
