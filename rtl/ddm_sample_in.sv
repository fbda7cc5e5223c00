// Sample input: registers smp_*, keeps the last 512 samples in the window
// ring and reads a window out to the engine.
//
// Two samples share a ring word (even sample in bits 7:0, odd in 15:8) and
// the word is written on every sample, so an even sample goes in first with
// an empty odd half. At T0 the window is read oldest first, one sample a
// cycle, which needs a ring read only every other cycle. Writes take the free
// cycles in between, at most two cycles after their sample.
module ddm_sample_in #(
  parameter int POINTS = 256
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] smp_data,
  input  logic       smp_valid,
  output logic       sample_valid,
  input  logic       window_last,
  input  logic       forward_start,
  output logic       forward_valid,
  output logic [7:0] forward_sample
);

  localparam int INDEX_BITS = $clog2(POINTS);

  // Input register. smp_valid goes straight from the port to the gate enable,
  // and after its 3.7 ns input delay it still arrives about 4 ns before the
  // clock edge.
  logic       input_clk;
  logic [7:0] sample;

  ddm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // packing
  logic        sample_clk;
  logic [8:0]  sample_position;
  logic [15:0] write_word;
  logic [7:0]  write_address;

  // Gates in front of reset flops stay open while rst_n is low. The
  // synchronized reset can be low from power-up with no falling edge, and
  // the flops behind a closed gate would then keep their power-up state.
  ddm_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_position <= '0;
    end else begin
      sample_position <= sample_position + 9'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    write_address <= sample_position[8:1];
    if (sample_position[0]) begin
      write_word[15:8] <= sample;
    end else begin
      write_word <= {8'd0, sample};
    end
  end

  // window read state
  logic                  read_clk;
  logic                  point_active;
  logic [INDEX_BITS-1:0] point_index;
  logic [8:0]            point_position;
  logic [8:0]            window_first;
  logic [8:0]            next_position;
  logic                  point_last;

  assign window_first  = sample_position - 9'(POINTS - 1);
  assign next_position = point_position + 9'd1;
  assign point_last    = point_index == INDEX_BITS'(POINTS - 1);

  ddm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (window_last | point_active | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_active <= 1'b0;
    end else if (forward_start) begin
      point_active <= 1'b1;
    end else if (point_last) begin
      point_active <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (forward_start) begin
      point_index    <= '0;
      point_position <= window_first;
    end else if (point_active) begin
      point_index    <= point_index + 1'b1;
      point_position <= next_position;
    end
  end

  // ring port, reads first and writes in the free cycles
  logic        ring_enable;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [31:0] ring_data;
  logic        read_next;
  logic        write_pending;
  logic        write_wanted;

  assign read_next    = forward_start || (point_active && !point_last && !next_position[0]);
  assign write_wanted = sample_valid || write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable   <= 1'b0;
      ring_write    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      ring_enable   <= read_next || write_wanted;
      ring_write    <= !read_next && write_wanted;
      write_pending <= read_next && write_wanted;
    end
  end

  // The address changes only for a read, a sample or a pending write.
  // forward_start always comes with sample_valid.
  logic address_clk;

  ddm_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (point_active | sample_valid | write_pending),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (forward_start) begin
      ring_address <= window_first[8:1];
    end else if (read_next) begin
      ring_address <= next_position[8:1];
    end else if (sample_valid) begin
      ring_address <= sample_position[8:1];
    end else if (write_pending) begin
      ring_address <= write_address;
    end
  end

  ddm_sram_1p_256x32 u_ring (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ring_enable),
    .write      (ring_write),
    .address    (ring_address),
    .write_data ({16'd0, write_word}),
    .read_data  (ring_data)
  );

  // read data arrives two cycles after the read
  logic read_valid;
  logic read_odd;
  logic data_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      read_valid    <= point_active;
      forward_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= point_position[0];
    data_odd <= read_odd;
  end

  assign forward_sample = data_odd ? ring_data[15:8] : ring_data[7:0];

endmodule
