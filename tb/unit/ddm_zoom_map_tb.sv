// Unit testbench of ddm_zoom and ddm_map against the frames of zoom_map_ref.py
`timescale 1ns/1ps

module ddm_zoom_map_tb #(
  parameter int FFT_POINTS = 256
);

  localparam int LAGS = FFT_POINTS / 8;
  localparam int ENTRIES = LAGS * 16;
  localparam int FRAME_WORDS = 3 + 2 * ENTRIES;
  localparam int MAX_PASSES = 40000;
  localparam int MAX_FRAMES = 64;
  localparam int WATCHDOG = 30_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 8.145;

  // Case files
  string       case_dir;
  logic [31:0] params [8];
  logic [31:0] passes [MAX_PASSES * 8];
  logic [23:0] lags [MAX_PASSES * 2 * LAGS];
  logic [31:0] frames [MAX_FRAMES * FRAME_WORDS];
  int          pass_count;
  int          ready_kind;
  int          ready_a;
  int          ready_b;
  int          ready_c;
  int          case_flags;
  int          frame_count;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL: no +case=FOLDER");
      $finish;
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/passes.hex"}, passes);
    $readmemh({case_dir, "/lags.hex"}, lags);
    $readmemh({case_dir, "/frames.hex"}, frames);
    pass_count = int'(params[0]);
    ready_kind = int'(params[1]);
    ready_a = int'(params[2]);
    ready_b = int'(params[3]);
    ready_c = int'(params[4]);
    case_flags = int'(params[5]);
    frame_count = int'(params[6]);
    if (int'(params[7]) != FFT_POINTS) begin
      $display("BENCH FAIL: case is for %0d points, bench built for %0d", params[7], FFT_POINTS);
      $finish;
    end
    $display("case %s: %0d passes, %0d frames, ready pattern %0d", case_dir, pass_count,
             frame_count, ready_kind);
  end

  always #(period_ns / 2.0) clk = ~clk;

  // Design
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
  logic [4:0]  zoom_lag_position;
  logic        zoom_lag_read;
  logic [11:0] lag_a_re;
  logic [11:0] lag_a_im;
  logic [11:0] lag_b_re;
  logic [11:0] lag_b_im;
  logic        dump_request;
  logic [31:0] dump_power_a;
  logic [31:0] dump_power_b;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_last;
  logic        map_ready;

  ddm_zoom #(.FFT_POINTS(FFT_POINTS)) u_zoom (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  ddm_map #(.FFT_POINTS(FFT_POINTS)) u_map (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  // Reset, released away from the clock edge
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (6) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Sequencer stand-in
  int pass_index = 0;
  int countdown = 0;
  int since_start = 1 << 30;
  int pass_base;
  logic [23:0] lag_a_store [LAGS];
  logic [23:0] lag_b_store [LAGS];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_first_window <= 1'b0;
      pass_enabled <= '0;
      pass_matched <= '0;
      pass_dump <= '0;
      pass_map_first <= 1'b0;
      pass_map_last <= 1'b0;
      pass_center <= '0;
      pass_spacing <= '0;
      pass_header_slot <= '0;
      pass_header_counts <= '0;
      pass_header_settings <= '0;
      countdown <= int'(passes[0]);
    end else begin
      pass_start <= 1'b0;
      if (pass_index < pass_count) begin
        if (countdown <= 1) begin
          pass_base = pass_index * 8;
          pass_start <= 1'b1;
          pass_first_window <= passes[pass_base + 1][0];
          pass_enabled <= passes[pass_base + 1][2:1];
          pass_matched <= passes[pass_base + 1][4:3];
          pass_dump <= passes[pass_base + 1][6:5];
          pass_map_first <= passes[pass_base + 1][7];
          pass_map_last <= passes[pass_base + 1][8];
          pass_center <= passes[pass_base + 2][15:0];
          pass_spacing <= passes[pass_base + 2][31:16];
          pass_header_slot <= passes[pass_base + 3][15:0];
          pass_header_counts <= passes[pass_base + 4];
          pass_header_settings <= passes[pass_base + 5];
          for (int m = 0; m < LAGS; m++) begin
            lag_a_store[m] <= lags[(pass_index * 2) * LAGS + m];
            lag_b_store[m] <= lags[(pass_index * 2 + 1) * LAGS + m];
          end
          countdown <= int'(passes[pass_base + 8]);
          pass_index <= pass_index + 1;
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    since_start <= pass_start ? 0 : since_start + 1;
  end

  // Lag buffer stand-in: a position reads true only inside its span of the
  // pass, so a read at any other time shows up in the frames.
  logic [23:0] lag_a_word;
  logic [23:0] lag_b_word;
  logic        in_span;

  always_comb begin
    in_span = (since_start >= 32 * int'(zoom_lag_position))
            && (since_start < 32 * int'(zoom_lag_position) + 32)
            && (int'(zoom_lag_position) < LAGS);
    lag_a_word = in_span ? lag_a_store[zoom_lag_position[$clog2(LAGS)-1:0]] : 24'h5A5A5A;
    lag_b_word = in_span ? lag_b_store[zoom_lag_position[$clog2(LAGS)-1:0]] : 24'hA5A5A5;
  end

  assign lag_a_re = lag_a_word[11:0];
  assign lag_a_im = lag_a_word[23:12];
  assign lag_b_re = lag_b_word[11:0];
  assign lag_b_im = lag_b_word[23:12];

  always @(posedge clk) begin
    if (rst_n) begin
      if (zoom_lag_read != (since_start < 2 * ENTRIES)) begin
        fail($sformatf("zoom_lag_read %0d in pass cycle %0d", zoom_lag_read, since_start));
      end
      if (zoom_lag_read && int'(zoom_lag_position) != since_start / 32) begin
        fail($sformatf("lag position %0d in pass cycle %0d", zoom_lag_position, since_start));
      end
    end
  end

  // Hub stand-in
  int words_taken = 0;
  int frame_words_taken = 0;
  int frames_started = 0;
  int stall = 0;
  logic stall_done = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  always @(posedge clk) begin
    random_state <= random_state * 1103515245 + 12345;
  end

  always @(posedge clk) begin
    logic take;
    take = map_valid && map_ready;
    case (ready_kind)
      1: map_ready <= (cycle % 2) == 0;
      2: begin
        if (stall > 0) begin
          stall <= stall - 1;
          map_ready <= (stall == 1);
        end else if (take && !stall_done && frames_started == ready_c + 1
                     && frame_words_taken + 1 == ready_a) begin
          stall <= ready_b;
          stall_done <= 1'b1;
          map_ready <= 1'b0;
        end else begin
          map_ready <= 1'b1;
        end
      end
      3: map_ready <= int'(random_state[23:16]) % 100 < ready_a;
      4: begin
        if (stall > 0) begin
          stall <= stall - 1;
          map_ready <= (stall == 1);
        end else if (take && (words_taken + 1) % ready_a == 0) begin
          stall <= ready_b;
          map_ready <= 1'b0;
        end else begin
          map_ready <= 1'b1;
        end
      end
      default: map_ready <= 1'b1;
    endcase
  end

  // Frame checks
  logic        in_frame = 1'b0;
  int          word_index = 0;
  int          frame_number = 0;
  int          last_number = -1;
  int          frames_complete = 0;
  int          truncations = 0;
  int          last_complete = -1;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    logic [31:0] expected;
    int          data_index;

    if (!rst_n || cycle < 8) begin
      if (map_valid) fail("map_valid high in reset or in the release cycle");
    end

    if (held_valid) begin
      if (!map_valid || map_data != held_data || map_last != held_last) begin
        fail("map word changed while waiting for map_ready");
      end
    end
    held_valid <= map_valid && !map_ready;
    held_data <= map_data;
    held_last <= map_last;

    if (ready_kind == 0 && in_frame && !map_valid) begin
      fail($sformatf("gap inside frame %0d at word %0d", frame_number, word_index));
    end

    if (map_valid && map_ready) begin
      words_taken <= words_taken + 1;
      frame_words_taken <= frame_words_taken + 1;
      if (!in_frame) begin
        frame_number = int'(map_data[27:16]);
        frames_started <= frames_started + 1;
        frame_words_taken <= 1;
        if (map_data[31:28] != 4'hA || map_last) begin
          fail($sformatf("frame does not start with header 0: %08h", map_data));
        end else if (frame_number >= frame_count) begin
          fail($sformatf("unexpected frame number %0d", frame_number));
        end else begin
          if (frame_number <= last_number
              || ((case_flags & 1) == 0 && frame_number != last_number + 1)) begin
            fail($sformatf("frame %0d follows frame %0d", frame_number, last_number));
          end
          if (map_data != frames[frame_number * FRAME_WORDS]) begin
            fail($sformatf("frame %0d header 0 %08h, expected %08h", frame_number, map_data,
                           frames[frame_number * FRAME_WORDS]));
          end
          $display("frame %0d header 0 taken in pass cycle %0d", frame_number, since_start);
          last_number = frame_number;
          in_frame <= 1'b1;
          word_index <= 1;
        end
      end else begin
        expected = frames[frame_number * FRAME_WORDS + word_index];
        data_index = word_index - 3;
        if (word_index >= 3 && map_last && data_index < 2 * ENTRIES - 1) begin
          truncations <= truncations + 1;
          in_frame <= 1'b0;
          if (map_data != {4'hF, 12'(frame_number), 5'b0, 11'(data_index)}) begin
            fail($sformatf("frame %0d trailer %08h after %0d data words", frame_number,
                           map_data, data_index));
          end
          $display("frame %0d truncated after %0d data words, pass cycle %0d", frame_number,
                   data_index, since_start);
        end else begin
          if (map_data != expected) begin
            fail($sformatf("frame %0d word %0d is %08h, expected %08h", frame_number,
                           word_index, map_data, expected));
          end
          if (map_last != (data_index == 2 * ENTRIES - 1)) begin
            fail($sformatf("frame %0d map_last %0d at word %0d", frame_number, map_last,
                           word_index));
          end
          if (data_index == 2 * ENTRIES - 1) begin
            in_frame <= 1'b0;
            frames_complete <= frames_complete + 1;
            last_complete <= frame_number;
          end
          word_index <= word_index + 1;
        end
      end
    end
  end

  // End of run
  initial begin
    wait (rst_n);
    while (!(pass_index == pass_count && last_complete == frame_count - 1 && !map_valid
             && since_start > 4 * ENTRIES) && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (cycle >= WATCHDOG) fail("watchdog");
    if ((case_flags & 1) == 0 && truncations != 0) fail("truncation in a case that allows none");
    if ((case_flags & 2) != 0 && truncations == 0) fail("no truncation in a case that needs one");
    if ((case_flags & 1) == 0 && frames_complete != frame_count) begin
      fail($sformatf("%0d frames complete, expected %0d", frames_complete, frame_count));
    end
    $display("%0d cycles, %0d frames complete, %0d truncated, %0d words", cycle,
             frames_complete, truncations, words_taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
