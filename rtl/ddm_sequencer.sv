// Sequencer: counts samples to each T0, keeps the window records and runs
// the fixed engine and zoom schedule of every window.
//
// The record of the next window is built at T0 of the current one, one cycle
// after T0 (window_update), from the shadow configuration. Its lag offset
// decides how many samples the next window needs, and a lower offset skips a
// slot. A cycle counter started at T0 then starts the inverse bursts and the
// zoom pass at fixed offsets, so the schedule depends only on the engine
// latency and not on the data.
module ddm_sequencer
  import ddm_pkg::*;
#(
  parameter int POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples
  input  logic        sample_valid,
  output logic        window_last,
  output logic        forward_start,

  // replica input
  output logic        window_update,
  output logic [15:0] window_slot,
  output logic        slot_skip,
  input  logic [1:0]  matched,
  input  logic        packet_dropped,
  input  logic [15:0] shadow_center,
  input  logic [15:0] shadow_spacing,
  input  logic [7:0]  shadow_offset,
  input  logic [1:0]  shadow_enables,
  input  logic [7:0]  shadow_coherent,
  input  logic [9:0]  shadow_incoherent,
  input  logic        shadow_load,

  // correlator
  output logic        inverse_start,
  output logic [1:0]  inverse_codes,

  // zoom
  output logic        pass_start,
  output logic        pass_first_window,
  output logic [1:0]  pass_enabled,
  output logic [1:0]  pass_matched,
  output logic [1:0]  pass_dump,
  output logic        pass_map_first,
  output logic        pass_map_last,
  output logic [15:0] pass_center,
  output logic [15:0] pass_spacing,
  output logic [15:0] pass_header_slot,
  output logic [31:0] pass_header_counts,
  output logic [31:0] pass_header_settings
);

  localparam int LATENCY = ddm_fft_pkg::fft_latency(POINTS);
  localparam int ADVANCE = window_advance(POINTS);
  localparam int SPACING = window_spacing(POINTS);

  // Cycles after T0: the inverse reads start one cycle after inverse_start
  // and reach the engine four cycles later, once the forward output is in
  // the spectrum. The pass starts when lag position 0 of code B is in its
  // buffer, two cycles after the engine put it out.
  localparam int INVERSE_AT = POINTS + 3 + LATENCY;
  localparam int PASS_AT    = 2 * LATENCY + 2 * POINTS + 9;

  // sample count to the next T0
  logic       count_clk;
  logic [8:0] remaining;
  logic [8:0] remaining_next;
  logic [9:0] reload;
  logic       t0;

  assign t0 = sample_valid && window_last;

  // Gates in front of reset flops stay open while rst_n is low. The
  // synchronized reset can be low from power-up with no falling edge, and
  // the flops behind a closed gate would then keep their power-up state.
  ddm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (sample_valid | window_update | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_comb begin
    remaining_next = remaining;
    if (window_update) begin
      remaining_next = reload[8:0];
    end else if (sample_valid) begin
      remaining_next = remaining - 9'd1;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining   <= 9'(POINTS);
      window_last <= 1'b0;
    end else begin
      remaining   <= remaining_next;
      window_last <= remaining_next == 9'd1;
    end
  end

  // T0 + 1 and T0 + 2
  logic skip_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_update <= 1'b0;
      skip_update   <= 1'b0;
    end else begin
      window_update <= t0;
      skip_update   <= window_update;
    end
  end

  // record of the next window
  logic        record_clk;
  logic [15:0] next_slot;
  logic [7:0]  next_window;
  logic [9:0]  next_block;
  logic [7:0]  next_coherent;
  logic [9:0]  next_incoherent;
  logic [1:0]  next_enables;
  logic [7:0]  next_offset;
  logic [15:0] next_center;
  logic [15:0] next_spacing;
  logic        coherent_end;
  logic        incoherent_end;
  logic [7:0]  following_offset;

  assign coherent_end     = next_window == next_coherent;
  assign incoherent_end   = coherent_end && next_block == next_incoherent;
  assign slot_skip        = coherent_end && shadow_offset < next_offset;
  assign following_offset = coherent_end ? shadow_offset : next_offset;
  assign window_slot      = next_slot;
  assign forward_start    = t0 && next_enables != 2'b00;

  always_comb begin
    reload = 10'(ADVANCE) + 10'(following_offset) - 10'(next_offset);
    if (slot_skip) begin
      reload = reload + 10'(ADVANCE);
    end
  end

  ddm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (window_update | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot       <= '0;
      next_window     <= '0;
      next_block      <= '0;
      next_coherent   <= '0;
      next_incoherent <= '0;
      next_enables    <= '0;
      next_offset     <= '0;
      next_center     <= '0;
      next_spacing    <= '0;
    end else begin
      next_slot   <= next_slot + (slot_skip ? 16'd2 : 16'd1);
      next_window <= coherent_end ? 8'd0 : next_window + 8'd1;
      next_offset <= following_offset;

      if (coherent_end) begin
        next_block   <= incoherent_end ? 10'd0 : next_block + 10'd1;
        next_center  <= shadow_center;
        next_spacing <= shadow_spacing;
      end

      if (incoherent_end) begin
        next_coherent   <= shadow_coherent;
        next_incoherent <= shadow_incoherent;
        next_enables    <= shadow_enables;
      end
    end
  end

  // Mixed settings. settings_written is set by every load of the shadow and
  // cleared by every copy of the grid and offset into a record, the load
  // winning in a shared cycle. block_mixed collects it at the copies after the
  // first of an incoherent block. A block that ends takes its mark to
  // finished_mixed only if it had more than one coherent block, because the
  // next block can end before this one's dump pass when it has a single window.
  logic settings_written;
  logic block_mixed;
  logic finished_mixed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_written <= 1'b0;
    end else begin
      settings_written <= shadow_load | (settings_written & !(window_update & coherent_end));
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_mixed    <= 1'b0;
      finished_mixed <= 1'b0;
    end else begin
      block_mixed <= !incoherent_end & (block_mixed | (coherent_end & settings_written));
      if (incoherent_end && next_block != 10'd0) begin
        finished_mixed <= block_mixed;
      end
    end
  end

  // record of the window in flight and of the one before
  logic        status_clk;
  logic [7:0]  skips_a;
  logic [7:0]  skips_b;
  logic [7:0]  drops;
  logic [7:0]  slot_skips;
  logic        current_first;
  logic        current_block_first;
  logic        current_block_last;
  logic [1:0]  current_enables;
  logic [15:0] current_slot;
  logic [7:0]  current_offset;
  logic [7:0]  current_coherent;
  logic [9:0]  current_incoherent;
  logic [15:0] current_center;
  logic [15:0] current_spacing;
  logic [31:0] current_counts;
  logic        previous_block_first;
  logic        previous_block_last;
  logic [1:0]  previous_enables;
  logic [15:0] previous_slot;
  logic [7:0]  previous_offset;
  logic [7:0]  previous_coherent;
  logic [9:0]  previous_incoherent;

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_first        <= 1'b0;
      current_block_first  <= 1'b0;
      current_block_last   <= 1'b0;
      current_enables      <= '0;
      current_slot         <= '0;
      current_offset       <= '0;
      current_coherent     <= '0;
      current_incoherent   <= '0;
      current_center       <= '0;
      current_spacing      <= '0;
      current_counts       <= '0;
      previous_block_first <= 1'b0;
      previous_block_last  <= 1'b0;
      previous_enables     <= '0;
      previous_slot        <= '0;
      previous_offset      <= '0;
      previous_coherent    <= '0;
      previous_incoherent  <= '0;
    end else begin
      current_first        <= next_window == 8'd0;
      current_block_first  <= next_block == 10'd0;
      current_block_last   <= next_block == next_incoherent;
      current_enables      <= next_enables;
      current_slot         <= next_slot;
      current_offset       <= next_offset;
      current_coherent     <= next_coherent;
      current_incoherent   <= next_incoherent;
      current_center       <= next_center;
      current_spacing      <= next_spacing;
      current_counts       <= {skips_a, skips_b, drops, slot_skips};
      previous_block_first <= current_block_first;
      previous_block_last  <= current_block_last;
      previous_enables     <= current_enables;
      previous_slot        <= current_slot;
      previous_offset      <= current_offset;
      previous_coherent    <= current_coherent;
      previous_incoherent  <= current_incoherent;
    end
  end

  // status counters
  logic skip_a;
  logic skip_b;

  assign skip_a = current_enables[0] && !matched[0];
  assign skip_b = current_enables[1] && !matched[1];

  ddm_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (window_update | skip_update | packet_dropped | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      skips_a    <= '0;
      skips_b    <= '0;
      drops      <= '0;
      slot_skips <= '0;
    end else begin
      if (skip_update) begin
        skips_a <= skips_a + 8'(skip_a);
        skips_b <= skips_b + 8'(skip_b);
      end
      if (packet_dropped) begin
        drops <= drops + 8'd1;
      end
      if (window_update) begin
        slot_skips <= slot_skips + 8'(slot_skip);
      end
    end
  end

  // window schedule
  logic        schedule_clk;
  logic        window_running;
  logic [10:0] window_cycle;
  logic        pass_run;
  logic        pass_load;

  assign inverse_codes = current_enables & matched;
  assign pass_run      = current_enables != 2'b00 || (current_first && previous_enables != 2'b00);

  ddm_clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (window_running | t0 | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_running <= 1'b0;
      window_cycle   <= 11'(SPACING);
    end else if (t0) begin
      assert (window_cycle == 11'(SPACING))
        else $error("T0 only %0d cycles after the last one", window_cycle);
      window_running <= 1'b1;
      window_cycle   <= 11'd1;
    end else begin
      window_running <= window_cycle != 11'(SPACING - 1);
      window_cycle   <= window_cycle + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_start <= 1'b0;
      pass_load     <= 1'b0;
      pass_start    <= 1'b0;
    end else begin
      inverse_start <= window_running && window_cycle == 11'(INVERSE_AT - 1) && inverse_codes != 2'b00;
      pass_load     <= window_running && window_cycle == 11'(PASS_AT - 2) && pass_run;
      pass_start    <= pass_load;
    end
  end

  // pass descriptor, held until the next pass
  logic pass_clk;

  ddm_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_first_window    <= 1'b0;
      pass_enabled         <= '0;
      pass_matched         <= '0;
      pass_dump            <= '0;
      pass_map_first       <= 1'b0;
      pass_map_last        <= 1'b0;
      pass_center          <= '0;
      pass_spacing         <= '0;
      pass_header_slot     <= '0;
      pass_header_counts   <= '0;
      pass_header_settings <= '0;
    end else begin
      pass_first_window    <= current_first;
      pass_enabled         <= current_enables;
      pass_matched         <= current_enables & matched;
      pass_dump            <= current_first ? previous_enables : 2'b00;
      pass_map_first       <= previous_block_first;
      pass_map_last        <= previous_block_last;
      pass_center          <= current_center;
      pass_spacing         <= current_spacing;
      pass_header_slot     <= previous_slot;
      pass_header_counts   <= current_counts;
      pass_header_settings <= {previous_offset, previous_coherent, previous_incoherent,
                               previous_enables[0], previous_enables[1],
                               finished_mixed & !previous_block_first, 3'd0};
    end
  end

endmodule
