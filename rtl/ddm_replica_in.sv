// Replica input: parses rep_* packets, writes replicas into the idle bank of
// their code and holds the shadow configuration.
//
// A word on rep_* is registered when it is accepted and decoded in the next
// cycle, and a replica word is written to its bank in the cycle after that. A
// replica becomes valid only when its last word arrives at the right length,
// and the bank pair of its code swaps at the T0 of its window. A packet that
// breaks the format is dropped and the words up to its rep_last are thrown
// away.
module ddm_replica_in #(
  parameter int POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packets
  input  logic [19:0] rep_data,
  input  logic        rep_valid,
  input  logic        rep_last,
  output logic        rep_ready,

  // window events from the sequencer
  input  logic        window_update,
  input  logic [15:0] window_slot,
  input  logic        slot_skip,
  output logic [1:0]  matched,
  output logic        packet_dropped,

  // shadow configuration
  output logic [15:0] shadow_center,
  output logic [15:0] shadow_spacing,
  output logic [7:0]  shadow_offset,
  output logic [1:0]  shadow_enables,
  output logic [7:0]  shadow_coherent,
  output logic [9:0]  shadow_incoherent,
  output logic        shadow_load,

  // bank reads for the correlator
  input  logic        bank_read_a,
  input  logic        bank_read_b,
  input  logic [7:0]  bank_read_index,
  output logic [19:0] bank_data_a,
  output logic [19:0] bank_data_b
);

  localparam int INDEX_BITS     = $clog2(POINTS);
  localparam int LARGEST_OFFSET = ddm_pkg::window_advance(POINTS) - 1;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_REPLICA,
    PACKET_CONFIG,
    PACKET_DISCARD
  } packet_t;

  logic       accept;
  logic       at_header;
  logic       bus_header;
  packet_t    packet_kind;
  logic       packet_code;
  logic       counted;
  logic [8:0] payload_count;
  logic [8:0] payload_index;
  logic [1:0] active_bank;
  logic [1:0] idle_valid;

  assign accept = rep_valid && rep_ready;

  // Input register. The ports go straight into flops and every use of the
  // word is qualified by word_valid, so it needs no load enable.
  logic        input_clk;
  logic [19:0] word;
  logic        word_valid;
  logic        word_last;

  // The gate opens only for accepted words, because the hub may drive
  // rep_data while rep_valid is low. rep_valid is a port rather than
  // registered state, so it reaches the enable through this one AND only.
  // After its 4.1 ns input delay it still arrives about 3 ns before the edge.
  ddm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word      <= rep_data;
    word_last <= rep_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  // decode
  logic [3:0]            tag;
  logic                  tag_replica;
  logic                  tag_config;
  logic [INDEX_BITS-1:0] word_index;
  logic                  header_word;
  logic                  payload_word;
  logic                  replica_done;
  logic                  config_done;
  logic                  drop;

  assign tag          = word[19:16];
  assign tag_replica  = tag == 4'd1 || tag == 4'd2;
  assign tag_config   = tag == 4'd3;
  assign word_index   = payload_count[INDEX_BITS-1:0];
  assign header_word  = word_valid && at_header;
  assign payload_word = word_valid && !at_header;

  always_comb begin
    replica_done = 1'b0;
    config_done  = 1'b0;
    drop         = 1'b0;
    if (header_word) begin
      drop = word_last || !(tag_replica || tag_config);
    end else if (payload_word && packet_kind == PACKET_REPLICA) begin
      replica_done = word_last && word_index == INDEX_BITS'(POINTS - 1);
      drop         = (word_last || word_index == INDEX_BITS'(POINTS - 1)) && !replica_done;
    end else if (payload_word && packet_kind == PACKET_CONFIG) begin
      config_done = word_last && word_index == INDEX_BITS'(3);
      drop        = (word_last || word_index == INDEX_BITS'(3)) && !config_done;
    end
  end

  // Position of the word on rep_*, which follows the one being decoded
  assign counted       = packet_kind == PACKET_REPLICA || packet_kind == PACKET_CONFIG;
  assign bus_header    = word_valid ? word_last : at_header;
  assign payload_index = header_word ? 9'd0 : payload_count + 9'(payload_word && counted);

  // packet state
  logic packet_clk;

  ddm_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (word_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      at_header     <= 1'b1;
      packet_kind   <= PACKET_NONE;
      packet_code   <= 1'b0;
      payload_count <= '0;
    end else begin
      if (word_valid) begin
        at_header <= word_last;
      end
      if (header_word) begin
        payload_count <= '0;
        packet_code   <= tag[1];
        if (word_last) begin
          packet_kind <= PACKET_NONE;
        end else if (tag_replica) begin
          packet_kind <= PACKET_REPLICA;
        end else if (tag_config) begin
          packet_kind <= PACKET_CONFIG;
        end else begin
          packet_kind <= PACKET_DISCARD;
        end
      end else begin
        if (payload_word && counted) begin
          payload_count <= payload_count + 9'd1;
        end
        if (payload_word && word_last) begin
          packet_kind <= PACKET_NONE;
        end else if (drop) begin
          packet_kind <= PACKET_DISCARD;
        end
      end
    end
  end

  // window number of the packet
  logic        number_clk;
  logic [15:0] packet_number;

  ddm_clock_gate u_number_gate (
    .clk       (clk),
    .enable    (header_word),
    .scan_en   (scan_en),
    .gated_clk (number_clk)
  );

  always_ff @(posedge number_clk) begin
    packet_number <= word[15:0];
  end

  // configuration staging
  logic        staging_clk;
  logic [15:0] staged_center;
  logic [15:0] staged_spacing;
  logic [9:0]  staged_control;
  logic        offset_allowed;

  ddm_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (payload_word && packet_kind == PACKET_CONFIG),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    case (word_index[1:0])
      2'd0: staged_center <= word[15:0];
      2'd1: staged_spacing <= word[15:0];
      2'd2: begin
        staged_control <= word[9:0];
        offset_allowed <= word[7:0] <= 8'(LARGEST_OFFSET);
      end
      default: ;
    endcase
  end

  // Shadow configuration, loaded while the last word of a good packet is
  // decoded. config_last marks the position of that word on rep_*, so the gate
  // enable needs no decode of its own.
  logic config_last;
  logic shadow_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_last    <= 1'b0;
      packet_dropped <= 1'b0;
    end else begin
      config_last    <= !bus_header && packet_kind == PACKET_CONFIG && payload_index == 9'd3;
      packet_dropped <= drop || (config_done && !offset_allowed);
    end
  end

  assign shadow_load = (word_valid & config_last & word_last & offset_allowed) | !rst_n;

  ddm_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_center     <= '0;
      shadow_spacing    <= '0;
      shadow_offset     <= '0;
      shadow_enables    <= '0;
      shadow_coherent   <= '0;
      shadow_incoherent <= '0;
    end else begin
      shadow_center     <= staged_center;
      shadow_spacing    <= staged_spacing;
      shadow_offset     <= staged_control[7:0];
      shadow_enables    <= staged_control[9:8];
      shadow_coherent   <= word[7:0];
      shadow_incoherent <= word[17:8];
    end
  end

  // banks: match and swap at T0, validate on completion
  logic        bank_clk;
  logic [15:0] idle_number [2];
  logic [1:0]  swap;
  logic [1:0]  stale;
  logic        completion_late;
  logic        holding;
  logic        hold_next;

  // Window numbers wrap at 16 bits, so "below" is taken as a negative
  // 16-bit distance.
  always_comb begin
    for (int code = 0; code < 2; code++) begin
      logic signed [15:0] distance;
      distance    = $signed(idle_number[code] - window_slot);
      swap[code]  = idle_valid[code] && distance == 16'sd0;
      stale[code] = idle_valid[code] && (distance < 16'sd0 || (slot_skip && distance == 16'sd1));
    end
  end

  // In the cycle of window_update the sequencer's slot still names the window
  // whose T0 has just passed, so a replica completing then is judged against
  // the slot that follows it, as the record being built will have it.
  logic [15:0] following_slot;
  logic [15:0] completion_slot;

  assign following_slot  = window_slot + (slot_skip ? 16'd2 : 16'd1);
  assign completion_slot = window_update ? following_slot : window_slot;
  assign completion_late = $signed(packet_number - completion_slot) < 16'sd0;

  ddm_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (window_update | word_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= '0;
      idle_valid  <= '0;
      matched     <= '0;
    end else begin
      if (window_update) begin
        matched     <= swap;
        active_bank <= active_bank ^ swap;
        idle_valid  <= idle_valid & ~swap & ~stale;
      end
      if (replica_done && !completion_late) begin
        idle_valid[packet_code] <= 1'b1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (replica_done) begin
      idle_number[packet_code] <= packet_number;
    end
  end

  // flow control
  always_comb begin
    if (header_word) begin
      hold_next = !word_last && tag_replica && idle_valid[tag[1]];
    end else begin
      hold_next = holding && idle_valid[packet_code];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding   <= 1'b0;
      rep_ready <= 1'b0;
    end else begin
      holding   <= hold_next;
      rep_ready <= !(accept && bus_header) && !hold_next;
    end
  end

  // bank write of a decoded replica word
  logic        write_clk;
  logic        write_a;
  logic        write_b;
  logic        replica_payload;
  logic [8:0]  write_address;
  logic [19:0] write_data;

  assign replica_payload = payload_word && packet_kind == PACKET_REPLICA && payload_count < 9'(POINTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= replica_payload && !packet_code;
      write_b <= replica_payload && packet_code;
    end
  end

  ddm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {!active_bank[packet_code], 8'(word_index)};
    write_data    <= word;
  end

  // replica banks
  logic [31:0] bank_word_a;
  logic [31:0] bank_word_b;

  assign bank_data_a = bank_word_a[19:0];
  assign bank_data_b = bank_word_b[19:0];

  ddm_sram_2p_512x32 u_bank_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_a),
    .write_address (write_address),
    .write_data    ({12'd0, write_data}),
    .read_enable   (bank_read_a),
    .read_address  ({active_bank[0], bank_read_index}),
    .read_data     (bank_word_a)
  );

  ddm_sram_2p_512x32 u_bank_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_b),
    .write_address (write_address),
    .write_data    ({12'd0, write_data}),
    .read_enable   (bank_read_b),
    .read_address  ({active_bank[1], bank_read_index}),
    .read_data     (bank_word_b)
  );

endmodule
