// Self-checking top-level testbench for ddm, driven by the cases in tests/cases
`timescale 1ns/1ps

module ddm_tb;

  localparam int HEADER_WORDS = 3;
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_PACKET_ENTRIES = 1 << 20;
  localparam int MAX_FRAME_ENTRIES = 1 << 21;
  localparam int MAX_FRAMES = 4096;
  localparam int SAMPLE_SPACING = 6;
  localparam int START_RESET_CYCLES = 6;
  localparam int RESET_SEARCH_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 8000;
  localparam int DRAIN_EXTENSION_CYCLES = 200000;

  typedef enum {
    START,
    RUN,
    SEARCH,
    HOLD,
    DRAIN
  } phase_t;

  // ports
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

  // case files
  logic [31:0] params [0:15];
  logic [7:0]  samples [0:MAX_SAMPLES-1];
  logic [31:0] packets [0:MAX_PACKET_ENTRIES-1];
  logic [31:0] frames [0:MAX_FRAME_ENTRIES-1];

  string case_list [$];
  int    case_index = 0;
  bit    case_loaded = 1'b0;
  string case_name = "";
  int    sample_total = 0;
  int    ready_pattern = 0;
  int    pattern_a = 0;
  int    pattern_b = 0;
  int    pattern_c = 0;
  int    reset_sample = 0;
  int    reset_length = 0;
  int    frames_wanted = 0;
  int    flags = 0;
  int    figure_offset = 0;
  int    fft_points = 0;
  int    window_advance = 0;
  int    frame_length = 0;
  int    file_frames = 0;

  // run state
  phase_t phase = START;
  bit     finished = 1'b0;
  bit     judging = 1'b0;
  int     resets_done = 0;
  int     cycle = 0;
  int     release_at = 0;
  int     release_cycle = 0;
  int     first_sample_cycle = 0;
  int     search_start = 0;
  int     drain_end = 0;
  int     sample_base_cycle = 0;
  int     sample_base_index = 0;
  int     next_sample = 0;
  int     last_driven_sample = -1;
  int     packet_index = 0;
  int     packet_words = 0;
  bit     header_taken = 1'b0;
  logic [31:0] noise = 32'h6a09e667;
  logic [31:0] ready_random = 32'h1d872b41;
  bit     stall_armed = 1'b0;
  int     stall_end = 0;

  // map side
  bit          map_held = 1'b0;
  logic [31:0] held_data = '0;
  logic        held_last = 1'b0;
  int          offer_cycle = 0;
  bit          in_frame = 1'b0;
  bit          ready_held = 1'b0;
  int          frame_number = 0;
  int          frame_words = 0;
  int          frames_received = 0;
  int          frames_truncated = 0;
  int          header_cycle [0:MAX_FRAMES-1];
  int          header_slot [0:MAX_FRAMES-1];
  int          header_offset [0:MAX_FRAMES-1];

  real period_ns = 8.145;
  real deadline_ns = 0.0;

  task automatic finish_run(bit pass, string message);
    if (finished)
      return;
    finished = 1'b1;
    if (message != "")
      $display("%s cycle %0d: %s", case_name, cycle, message);
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    finish_run(1'b0, message);
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // clock
  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A run can chain several cases, separated by commas, each starting from its own reset.
  initial begin
    string names;
    int first;
    if (!$value$plusargs("test=%s", names)) begin
      fail("no +test=NAME given");
    end else begin
      first = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          case_list.push_back(names.substr(first, i - 1));
          first = i + 1;
        end
    end
  end

  task automatic start_case();
    string folder;
    string missing;

    case_name = case_list[case_index];
    case_loaded = 1'b1;
    phase = START;
    judging = 1'b0;
    resets_done = 0;
    cycle = 0;
    release_at = 0;
    release_cycle = 0;
    first_sample_cycle = 0;
    search_start = 0;
    drain_end = 0;
    sample_base_cycle = 0;
    sample_base_index = 0;
    next_sample = 0;
    last_driven_sample = -1;
    packet_index = 0;
    packet_words = 0;
    header_taken = 1'b0;
    stall_armed = 1'b0;
    stall_end = 0;
    map_held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    offer_cycle = 0;
    in_frame = 1'b0;
    ready_held = 1'b0;
    frame_number = 0;
    frame_words = 0;
    frames_received = 0;
    frames_truncated = 0;
    file_frames = 0;
    noise = 32'h6a09e667;
    ready_random = 32'h1d872b41;

    folder = {"tests/cases/", case_name, "/"};
    missing = "";
    if (!file_exists({folder, "params.hex"}))
      missing = "params.hex";
    else if (!file_exists({folder, "samples.hex"}))
      missing = "samples.hex";
    else if (!file_exists({folder, "packets.hex"}))
      missing = "packets.hex";
    else if (!file_exists({folder, "frames.hex"}))
      missing = "frames.hex";
    if (missing != "") begin
      fail({"cannot read ", folder, missing});
      return;
    end

    for (int i = 0; i < 16; i++)
      params[i] = '0;
    for (int i = 0; i < MAX_PACKET_ENTRIES; i++)
      packets[i] = 32'hf000_0000;
    for (int i = 0; i < MAX_FRAME_ENTRIES; i++)
      frames[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "packets.hex"}, packets);
    $readmemh({folder, "frames.hex"}, frames);

    sample_total = int'(params[0]);
    ready_pattern = int'(params[1]);
    pattern_a = int'(params[2]);
    pattern_b = int'(params[3]);
    pattern_c = int'(params[4]);
    reset_sample = int'(params[5]);
    reset_length = int'(params[6]);
    frames_wanted = int'(params[7]);
    flags = int'(params[8]);
    figure_offset = int'(params[9]);
    fft_points = int'(params[10]);

    if (fft_points != 128 && fft_points != 256) begin
      fail($sformatf("params.hex gives %0d FFT points", fft_points));
      return;
    end

    // sizes that follow the FFT length
    window_advance = fft_points - fft_points / 8;
    frame_length = HEADER_WORDS + 2 * 16 * (fft_points / 8);

    // Expected frames are counted by their header 0 tag, because the file has no length field.
    while ((file_frames + 1) * frame_length <= MAX_FRAME_ENTRIES &&
           frames[file_frames * frame_length][31:28] == 4'ha)
      file_frames++;

    if (sample_total <= 0 || sample_total > MAX_SAMPLES)
      fail($sformatf("params.hex asks for %0d samples", sample_total));
    else if (ready_pattern > 3)
      fail($sformatf("params.hex has map_ready pattern %0d", ready_pattern));
    else if (reset_sample >= sample_total)
      fail($sformatf("reset at sample %0d is beyond the %0d samples", reset_sample, sample_total));
    else if (file_frames < frames_wanted)
      fail($sformatf("frames.hex holds %0d frames, the case wants %0d", file_frames, frames_wanted));
    else if (file_frames > MAX_FRAMES)
      fail($sformatf("frames.hex holds %0d frames", file_frames));

    for (int i = 0; i < MAX_PACKET_ENTRIES && !finished; i++) begin
      if (packets[i][31:28] == 4'hf)
        break;
      if (!(packets[i][31:28] inside {4'h1, 4'h2, 4'h3}))
        fail($sformatf("packets.hex entry %0d is %08h", i, packets[i]));
    end

    deadline_ns = $realtime + period_ns * (START_RESET_CYCLES + SAMPLE_SPACING * sample_total + reset_length +
                                           2 * RESET_SEARCH_CYCLES + DRAIN_CYCLES + DRAIN_EXTENSION_CYCLES + 1000);
    $display("case %s: %0d points, %0d samples, %0d frames expected, map_ready pattern %0d",
             case_name, fft_points, sample_total, frames_wanted, ready_pattern);
  endtask

  // reset control
  task automatic assert_reset(int cycles);
    rst_n = 1'b0;
    judging = 1'b1;
    resets_done++;
    release_at = cycle + (cycles < 2 ? 2 : cycles);
    phase = HOLD;
    map_held = 1'b0;
    header_taken = 1'b0;
    packet_words = 0;
    in_frame = 1'b0;
    frames_received = 0;
    frames_truncated = 0;
    stall_armed = (reset_sample == 0 || resets_done == 2);
    stall_end = 0;

    // Words left before the barrier belong to the lost traffic and are never sent.
    if (resets_done == 2) begin
      while (packets[packet_index][31:28] != 4'h3 && packets[packet_index][31:28] != 4'hf)
        packet_index++;
      if (packets[packet_index][31:28] == 4'h3)
        packet_index++;
      else
        fail("packets.hex has no reset barrier");
    end
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    first_sample_cycle = cycle + SAMPLE_SPACING;
    phase = RUN;

    // After a reset in traffic, sample R goes out in the release cycle, where the block must ignore it.
    if (resets_done == 2) begin
      smp_valid = 1'b1;
      smp_data = samples[reset_sample];
      last_driven_sample = reset_sample;
      next_sample = reset_sample + 1;
      sample_base_cycle = cycle;
      sample_base_index = reset_sample;
    end else begin
      sample_base_cycle = first_sample_cycle;
      sample_base_index = 0;
    end
  endtask

  function automatic bit reset_point_reached();
    int waited;
    waited = cycle - search_start;
    if (packet_words >= 3 && in_frame)
      return 1'b1;
    if (waited >= RESET_SEARCH_CYCLES && (packet_words > 0 || in_frame))
      return 1'b1;
    return waited >= 2 * RESET_SEARCH_CYCLES;
  endfunction

  // outputs seen in this cycle
  task automatic observe();
    if (!judging)
      return;

    if (!rst_n) begin
      if (rep_ready !== 1'b0 || map_valid !== 1'b0)
        fail($sformatf("rep_ready %b map_valid %b while rst_n is low", rep_ready, map_valid));
      return;
    end

    if (header_taken && rep_ready)
      fail("rep_ready high in the cycle after a header was taken");

    if (map_held && (map_valid !== 1'b1 || map_data !== held_data || map_last !== held_last))
      fail($sformatf("map word changed before it was taken: valid %b data %08h last %b, held %08h last %b",
                     map_valid, map_data, map_last, held_data, held_last));
  endtask

  // inputs for this cycle
  task automatic drive();
    noise = next_random(noise);
    smp_valid = 1'b0;
    smp_data = noise[7:0];

    case (phase)
      START: begin
        if (cycle == 1)
          assert_reset(START_RESET_CYCLES);
      end
      SEARCH: begin
        if (reset_point_reached()) begin
          $display("reset asserted in cycle %0d, %0d cycles after sample %0d: packet word %0d, %s",
                   cycle, cycle - search_start, reset_sample - 1, packet_words,
                   in_frame ? $sformatf("frame word %0d", frame_words) : "no frame in progress");
          assert_reset(reset_length);
        end
      end
      HOLD: begin
        if (cycle == release_at)
          release_reset();
      end
      default: ;
    endcase

    // samples
    if (phase == RUN && resets_done == 1 && reset_sample != 0 && next_sample == reset_sample) begin
      phase = SEARCH;
      search_start = cycle;
    end else if (phase == RUN && next_sample < sample_total &&
                 cycle == sample_base_cycle + SAMPLE_SPACING * (next_sample - sample_base_index)) begin
      smp_valid = 1'b1;
      smp_data = samples[next_sample];
      last_driven_sample = next_sample;
      next_sample++;
    end
    if (phase == RUN && next_sample >= sample_total) begin
      phase = DRAIN;
      drain_end = cycle + DRAIN_CYCLES;
    end

    // packets
    rep_valid = 1'b0;
    rep_data = noise[27:8];
    rep_last = noise[28];
    if (judging) begin
      while (packets[packet_index][31:28] == 4'h1 && int'(packets[packet_index][27:0]) <= last_driven_sample)
        packet_index++;
      if (packets[packet_index][31:28] == 4'h2) begin
        rep_valid = 1'b1;
        rep_data = packets[packet_index][19:0];
        rep_last = packets[packet_index][20];
      end
    end

    // map_ready
    ready_random = next_random(ready_random);
    case (ready_pattern)
      1: map_ready = ((cycle - release_cycle) % 2) == 0;
      2: map_ready = (ready_random % 100) < pattern_a;
      3: begin
        if (stall_armed && frames_received == pattern_c &&
            ((in_frame && frame_words == pattern_a) || (!in_frame && map_valid && pattern_a == 0))) begin
          stall_armed = 1'b0;
          stall_end = cycle + pattern_b;
        end
        map_ready = cycle >= stall_end;
      end
      default: map_ready = 1'b1;
    endcase
    if (phase == HOLD || cycle == release_cycle)
      map_ready = 1'b1;
  endtask

  // one word taken from map_*
  task automatic take_map_word(logic [31:0] word, logic last);
    bit compare;
    int sent;
    logic [31:0] expected;

    // Frames from before a reset in traffic are not compared, since the model only covers the block after it.
    compare = reset_sample == 0 || resets_done == 2;

    if (!in_frame) begin
      if (word[31:28] != 4'ha) begin
        if (compare)
          fail($sformatf("word %08h outside a frame", word));
        return;
      end
      in_frame = 1'b1;
      frame_number = int'(word[27:16]);
      frame_words = 0;
      ready_held = offer_cycle == cycle;
      if (compare) begin
        if (frame_number != frames_received % 4096)
          fail($sformatf("frame %0d arrived, frame %0d was next", frame_number, frames_received % 4096));
        else if (frame_number >= file_frames)
          fail($sformatf("frame %0d arrived, the case expects %0d frames", frame_number, file_frames));
        else begin
          header_cycle[frame_number] = offer_cycle;
          header_slot[frame_number] = int'(word[15:0]);
          header_offset[frame_number] = -1;
        end
      end
    end

    if (compare && !finished) begin
      expected = frames[frame_number * frame_length + frame_words];
      if (last && frame_words != frame_length - 1) begin
        sent = frame_words > HEADER_WORDS ? frame_words - HEADER_WORDS : 0;
        expected = {4'hf, 12'(frame_number), 5'd0, 11'(sent)};
        if (frame_words < HEADER_WORDS || word != expected)
          fail($sformatf("frame %0d word %0d: expected trailer %08h, got %08h", frame_number, frame_words, expected, word));
        else if (!flags[0])
          fail($sformatf("frame %0d truncated after %0d data words", frame_number, sent));
        frames_truncated++;
      end else if (word != expected) begin
        fail($sformatf("frame %0d word %0d: expected %08h, got %08h", frame_number, frame_words, expected, word));
      end else if (frame_words == frame_length - 1 && !last) begin
        fail($sformatf("frame %0d word %0d without map_last", frame_number, frame_words));
      end
      if (frame_words == 2)
        header_offset[frame_number] = int'(word[31:24]);
    end

    frame_words++;
    if (last || frame_words == frame_length) begin
      in_frame = 1'b0;
      frames_received++;
    end
  endtask

  // transfers at the coming edge
  task automatic settle();
    bit rep_take;
    bit map_take;

    rep_take = judging && rst_n && rep_valid && rep_ready;
    map_take = judging && rst_n && map_valid && map_ready;

    if (map_valid && !map_held)
      offer_cycle = cycle;
    if (in_frame && !map_ready)
      ready_held = 1'b0;
    if (judging && rst_n && in_frame && ready_held && !map_valid)
      fail($sformatf("gap in frame %0d after word %0d with map_ready held high", frame_number, frame_words - 1));

    map_held = judging && rst_n && map_valid && !map_ready;
    held_data = map_data;
    held_last = map_last;
    if (map_take)
      take_map_word(map_data, map_last);

    header_taken = rep_take && packet_words == 0;
    if (rep_take) begin
      packet_words = rep_last ? 0 : packet_words + 1;
      packet_index++;
    end
  endtask

  // end of run
  task automatic conclude();
    int spacing_sum;
    int pairs;
    int latency;
    int worst_latency;
    int frames_measured;
    int t0;

    if (reset_sample != 0 && resets_done < 2)
      fail("the reset in traffic never happened");
    else if (in_frame)
      fail($sformatf("frame %0d incomplete at the end after %0d words", frame_number, frame_words));
    else if (frames_received != frames_wanted)
      fail($sformatf("received %0d frames, expected %0d", frames_received, frames_wanted));
    if (finished)
      return;

    // Latency counts to the frame header, which follows the last zoom update by a few cycles, so it bounds that latency from above.
    if (flags[1]) begin
      spacing_sum = 0;
      pairs = 0;
      worst_latency = 0;
      frames_measured = 0;
      for (int f = 0; f < frames_received; f++) begin
        if (header_offset[f] != figure_offset)
          continue;
        t0 = first_sample_cycle + SAMPLE_SPACING * (window_advance * (header_slot[f] + 1) + figure_offset + fft_points - 1) + 1;
        latency = header_cycle[f] - t0;
        if (frames_measured == 0 || latency > worst_latency)
          worst_latency = latency;
        frames_measured++;
        if (f > 0 && header_offset[f - 1] == figure_offset) begin
          spacing_sum += header_cycle[f] - header_cycle[f - 1];
          pairs++;
        end
      end
      if (pairs == 0) begin
        fail($sformatf("no two consecutive frames at lag offset %0d for the figures", figure_offset));
        return;
      end
      $display("figures from %0d frames at lag offset %0d", frames_measured, figure_offset);
      $display("FIGURE window_cycles %0d", (spacing_sum + pairs / 2) / pairs);
      $display("FIGURE window_latency_cycles %0d", worst_latency);
    end

    $display("case %s: %0d frames received, %0d truncated, %0d cycles", case_name, frames_received, frames_truncated, cycle);
    case_index++;
    if (case_index < case_list.size())
      case_loaded = 1'b0;
    else
      finish_run(1'b1, "");
  endtask

  // Inputs change and outputs are sampled at the falling edge, so neither races the rising edge.
  always @(negedge clk) begin
    if (!finished && !case_loaded && case_list.size() > 0) begin
      start_case();
    end else if (!finished && case_loaded) begin
      cycle++;
      if ($realtime > deadline_ns)
        fail("watchdog expired");
      if (!finished)
        observe();
      if (!finished)
        drive();
      if (!finished)
        settle();
      if (!finished && phase == DRAIN && cycle >= drain_end) begin
        if (!in_frame && !map_valid)
          conclude();
        else if (cycle >= drain_end + DRAIN_EXTENSION_CYCLES)
          fail("map_* still busy long after the last sample");
      end
    end
  end

endmodule
