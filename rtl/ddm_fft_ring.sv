// Circular delay line in flops, with a clock gate on every word
module ddm_fft_ring #(
  parameter int DEPTH = 64
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stage_clk,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int ROWS = DEPTH / 8;

  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [7:0]              column;
  logic [ROWS-1:0]         row;
  logic [23:0]             words [DEPTH];

  // Write position as one-hot row and column, so that every word enable is a single
  // AND of two flops. The read pointer runs one word ahead of it.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= ADDRESS_BITS'(1);
      column <= 8'd1;
      row <= ROWS'(1);
    end else begin
      read_pointer <= read_pointer + 1'b1;
      column <= {column[6:0], column[7]};
      if (column[7]) begin
        row <= {row[ROWS-2:0], row[ROWS-1]};
      end
    end
  end

  // Words, each clocked only when it is written. Their gates sit below the stage
  // gate, so they see a clock only while the stage is active.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [23:0] word;

    ddm_clock_gate u_gate (
      .clk       (stage_clk),
      .enable    (row[i / 8] & column[i % 8]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  // The oldest word is read one cycle ahead into a register to keep the read multiplexer
  // out of the butterfly. The word under the read pointer is never the one being written,
  // so the register always matches it and the loop stays DEPTH cycles long.
  always_ff @(posedge stage_clk) begin
    read_data <= words[read_pointer];
  end

endmodule
