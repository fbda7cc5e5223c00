// Incoherent map of both codes and its frame readout on map_*.
//
// During a dump pass every entry is written with the power of its finished
// coherent sums, or read and written back with the power added, so the store
// port is taken for one or two of every two cycles. The readout fetches
// entries in the cycles that the dump leaves free, three entries ahead of the
// output register. A first dump that is about to overwrite an entry not yet
// fetched truncates the frame, which then ends with a trailer word.
module ddm_map #(
  parameter int FFT_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_map_first,
  input  logic        pass_map_last,
  input  logic [15:0] pass_header_slot,
  input  logic [31:0] pass_header_counts,
  input  logic [31:0] pass_header_settings,

  input  logic        dump_request,
  input  logic [31:0] dump_power_a,
  input  logic [31:0] dump_power_b,

  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_last,
  input  logic        map_ready
);

  localparam int LAGS = FFT_POINTS / 8;
  localparam int ENTRIES = LAGS * 16;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int DEPTH = 3;

  localparam logic [1:0] WORD_HEADER_0 = 2'd0;
  localparam logic [1:0] WORD_HEADER_1 = 2'd1;
  localparam logic [1:0] WORD_HEADER_2 = 2'd2;
  localparam logic [1:0] WORD_DATA     = 2'd3;

  // Header 2, bits 1:0: the layout revision
  localparam logic [1:0] LAYOUT_REVISION = 2'd1;

  // Dump schedule: a request in pass cycle 2e + 5 reads entry e in the next
  // cycle, and its write is decided three cycles after the request.
  logic                  dump_read;
  logic [2:0]            request_delay;
  logic                  write_strobe;
  logic                  first_write;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  read_entry_clk;
  logic                  write_entry_clk;

  assign dump_read = dump_request & ~pass_map_first;
  assign write_strobe = request_delay[2];
  assign first_write = write_strobe & pass_map_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[1:0], dump_request};
    end
  end

  ddm_clock_gate u_read_entry_gate (
    .clk       (clk),
    .enable    (dump_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_entry_clk)
  );

  always_ff @(posedge read_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else begin
      read_entry <= read_entry + 1'b1;
    end
  end

  ddm_clock_gate u_write_entry_gate (
    .clk       (clk),
    .enable    (write_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_entry_clk)
  );

  always_ff @(posedge write_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else begin
      write_entry <= write_entry + 1'b1;
    end
  end

  // Store port, dump first and readout in the free cycles
  logic                  fetch;
  logic [ENTRY_BITS:0]   fetch_entry;
  logic                  store_enable;
  logic                  store_write;
  logic [8:0]            store_address;
  logic [63:0]           store_write_data;
  logic [63:0]           store_read_data;
  logic                  store_upper;
  logic                  active;
  logic                  address_clk;
  logic                  write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= dump_read | write_strobe | fetch;
      store_write <= write_strobe;
    end
  end

  ddm_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (dump_request | write_strobe | active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_address <= '0;
    end else if (dump_read) begin
      store_address <= 9'(read_entry);
    end else if (write_strobe) begin
      store_address <= 9'(write_entry);
    end else if (fetch) begin
      store_address <= 9'(fetch_entry[ENTRY_BITS-1:0]);
    end
  end

  // Saturating add of the power, or a plain write at the first dump
  logic [32:0] total_a;
  logic [32:0] total_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;

  assign total_a = 33'(dump_power_a) + 33'(store_read_data[31:0]);
  assign total_b = 33'(dump_power_b) + 33'(store_read_data[63:32]);
  assign store_write_data = {write_data_b, write_data_a};

  ddm_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_strobe | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (pass_map_first) begin
      write_data_a <= dump_power_a;
    end else begin
      write_data_a <= total_a[32] ? '1 : total_a[31:0];
    end
  end

  // Code B half. A code that did not dump writes zero, so while code B is off
  // this half is clocked only until it holds zero. holds_power_b starts set
  // because the half itself has no reset. Header 2 carries the enables of the
  // block being dumped, so its bit 4 tells whether code B dumps.
  logic dump_b;
  logic write_b_clk;
  logic holds_power_b;

  assign dump_b = pass_header_settings[4];

  ddm_clock_gate u_write_b_gate (
    .clk       (clk),
    .enable    ((write_strobe & (dump_b | holds_power_b)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_b_clk)
  );

  always_ff @(posedge write_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_power_b <= 1'b1;
    end else begin
      holds_power_b <= dump_b;
    end
  end

  always_ff @(posedge write_b_clk) begin
    if (pass_map_first) begin
      write_data_b <= dump_power_b;
    end else begin
      write_data_b <= total_b[32] ? '1 : total_b[31:0];
    end
  end

  ddm_sram_1p_512x64 #(
    .SPLIT_CAPTURE (1'b1)
  ) u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable),
    .write      (store_write),
    .read_upper (store_upper),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Finished frames queue behind the one being sent. A first dump while a
  // frame waits leaves it only its header and trailer to send, and a newer
  // frame then replaces it.
  logic        complete;
  logic        pending;
  logic        pending_overwritten;
  logic        start;
  logic [11:0] frame_number;
  logic [11:0] pending_number;
  logic [15:0] pending_slot;
  logic [31:0] pending_counts;
  logic [31:0] pending_settings;
  logic        frame_clk;

  assign start = pending & ~active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      pending <= 1'b0;
      pending_overwritten <= 1'b0;
    end else begin
      complete <= write_strobe & pass_map_last
                & (write_entry == ENTRY_BITS'(ENTRIES - 1));
      pending <= complete | (pending & ~start);
      pending_overwritten <= ~complete & (pending_overwritten | first_write);
    end
  end

  ddm_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (complete | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else begin
      frame_number <= frame_number + 1'b1;
    end
  end

  always_ff @(posedge frame_clk) begin
    pending_number <= frame_number;
    pending_slot <= pass_header_slot;
    pending_counts <= pass_header_counts;
    pending_settings <= pass_header_settings;
  end

  // Header of the frame being sent
  logic [11:0] active_number;
  logic [15:0] active_slot;
  logic [31:0] active_counts;
  logic [31:0] active_settings;
  logic        frame_b;
  logic        active_clk;

  ddm_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_number <= pending_number;
    active_slot <= pending_slot;
    active_counts <= pending_counts;
    active_settings <= pending_settings;
  end

  assign frame_b = active_settings[4];

  // Readout state, clocked while a frame waits or is sent
  logic                      readout_clk;
  logic [1:0]                word_kind;
  logic                      truncated;
  logic [1:0]                reserved;
  logic [1:0]                present;
  logic [1:0]                write_slot;
  logic [1:0]                head_slot;
  logic                      head_half;
  logic                      fetch_access;
  logic                      fetch_wait;
  logic                      fetch_land;
  logic                      truncate;
  logic                      pop;
  logic                      release_entry;
  logic                      skid_valid;
  logic [31:0]               word;
  logic                      word_valid;
  logic                      word_last;

  ddm_clock_gate u_readout_gate (
    .clk       (clk),
    .enable    (active | pending | map_valid | skid_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  // Code B's half of a fetched entry is captured only for a frame with code B.
  // A dump read always takes both halves.
  assign store_upper = ~fetch_wait | frame_b;

  // reserved counts entries fetched and not yet sent, present those that
  // have landed in the buffer
  assign fetch = active & ~truncated & ~fetch_entry[ENTRY_BITS]
               & (reserved != 2'(DEPTH)) & ~dump_read & ~write_strobe;
  assign truncate = first_write & active & ~truncated
                  & (fetch_entry <= {1'b0, write_entry});
  assign release_entry = pop & (word_kind == WORD_DATA) & (present != 2'd0) & head_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= start | (active & ~(pop & word_last));
    end
  end

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_kind <= WORD_HEADER_0;
      truncated <= 1'b0;
      fetch_entry <= '0;
      reserved <= '0;
      present <= '0;
      write_slot <= '0;
      head_slot <= '0;
      head_half <= 1'b0;
      fetch_access <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_land <= 1'b0;
    end else begin
      fetch_access <= fetch;
      fetch_wait <= fetch_access;
      fetch_land <= fetch_wait;

      if (start) begin
        word_kind <= WORD_HEADER_0;
        truncated <= pending_overwritten | first_write;
        fetch_entry <= '0;
      end else begin
        if (pop && word_kind != WORD_DATA) begin
          word_kind <= word_kind + 1'b1;
        end
        if (truncate) begin
          truncated <= 1'b1;
        end
        if (fetch) begin
          fetch_entry <= fetch_entry + 1'b1;
        end
      end

      reserved <= reserved + 2'(fetch) - 2'(release_entry);
      present <= present + 2'(fetch_land) - 2'(release_entry);

      if (fetch_land) begin
        write_slot <= (write_slot == 2'(DEPTH - 1)) ? 2'd0 : write_slot + 1'b1;
      end
      if (pop && word_kind == WORD_DATA && present != 2'd0) begin
        head_half <= ~head_half;
      end
      if (release_entry) begin
        head_slot <= (head_slot == 2'(DEPTH - 1)) ? 2'd0 : head_slot + 1'b1;
      end
    end
  end

  // Fetched entries. A slot is clocked only when it is written, and its upper
  // half only in a frame with code B.
  logic [63:0] buffer [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic        slot_write;
    logic        slot_clk;
    logic        upper_clk;
    logic [31:0] lower;
    logic [31:0] upper;

    assign slot_write = fetch_land & (write_slot == 2'(slot));

    ddm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    ddm_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    ((slot_write & frame_b) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge slot_clk) begin
      lower <= store_read_data[31:0];
    end

    always_ff @(posedge upper_clk) begin
      upper <= store_read_data[63:32];
    end

    assign buffer[slot] = {upper, lower};
  end

  // Next word of the frame
  logic [63:0] head_entry;
  logic        data_ready;
  logic        trailer_due;

  assign head_entry = buffer[head_slot];
  assign data_ready = present != 2'd0;
  assign trailer_due = truncated & (reserved == 2'd0);

  always_comb begin
    word = '0;
    word_last = 1'b0;
    word_valid = active;
    case (word_kind)
      WORD_HEADER_0: begin
        // Hold the header until the first fetch is out, so that entry 0
        // lands in time to follow header 2 without a gap.
        word = {4'hA, active_number, active_slot};
        word_valid = active & ((reserved != 2'd0) | truncated);
      end
      WORD_HEADER_1: word = active_counts;
      WORD_HEADER_2: word = {active_settings[31:2], LAYOUT_REVISION};
      default: begin
        if (data_ready) begin
          // The upper halves are stale in a frame without code B, whose
          // code B words are all zero.
          word = head_half ? head_entry[63:32] & {32{frame_b}} : head_entry[31:0];
          word_last = head_half & (reserved == 2'd1) & fetch_entry[ENTRY_BITS];
        end else begin
          word = {4'hF, active_number, 5'b0, 11'({fetch_entry, 1'b0})};
          word_last = 1'b1;
          word_valid = active & trailer_due;
        end
      end
    endcase
  end

  assign pop = word_valid & ~skid_valid;

  // Output register and skid register. map_ready drives their load enables
  // directly so that a word can leave every cycle.
  logic [31:0] skid_data;
  logic        skid_last;

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (map_ready || !map_valid) begin
      map_valid <= skid_valid | word_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | word_valid;
    end
  end

  always_ff @(posedge readout_clk) begin
    if (map_ready || !map_valid) begin
      map_data <= skid_valid ? skid_data : word;
      map_last <= skid_valid ? skid_last : word_last;
    end
  end

  // The skid register loads only in a cycle in which the hub holds a word
  // back. map_ready is a port, so it reaches the enable through one gate only,
  // and after its 3.3 ns input delay it still arrives about 4 ns before the
  // clock edge.
  logic skid_clk;

  ddm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (map_valid & ~skid_valid & ~map_ready),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
    skid_last <= word_last;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch && (dump_read || write_strobe)))
        else $error("map readout and dump access in one cycle");
      assert (!(dump_read && write_strobe))
        else $error("map dump read and write in one cycle");
      if (fetch_land) begin
        assert (present != 2'(DEPTH))
          else $error("map readout buffer overrun");
      end
    end
  end

endmodule
