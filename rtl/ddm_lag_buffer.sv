// Lag buffer of one code: keeps the conjugated engine outputs at positions
// 8m of the code's inverse burst, in lag-position order, for the zoom.
//
// The buffer clock runs only while the engine puts out this code's burst,
// and each lag has its own clock gate below it. The lag's enable is the AND of
// two one-hot select flops (lag position bits 4:2 and 1:0) that are set in the
// cycle the engine puts the lag out, while the correlator registers the value
// itself.
module ddm_lag_buffer
  import ddm_pkg::*;
#(
  parameter int         POINTS = 256,
  parameter logic [1:0] KIND   = KIND_INVERSE_A
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // engine output and its registered value
  input  logic                      out_valid,
  input  logic [1:0]                out_kind,
  input  logic [$clog2(POINTS)-1:0] out_position,
  input  logic [11:0]               result_re,
  input  logic [11:0]               result_im,

  // zoom
  input  logic                      zoom_lag_read,
  input  logic [4:0]                zoom_lag_position,
  output logic [11:0]               lag_re,
  output logic [11:0]               lag_im
);

  localparam int LAGS       = lag_count(POINTS);
  localparam int LAG_BITS   = $clog2(LAGS);
  localparam int GROUPS     = LAGS / 4;
  localparam int INDEX_BITS = $clog2(POINTS);

  // Buffer clock, open during this code's burst only. A lag is written one
  // cycle after its select is set, which is still inside the burst because
  // the last lag leaves seven points before the burst ends. The selects are
  // clear again when the gate closes.
  logic code_output;
  logic buffer_clk;

  assign code_output = out_valid && out_kind == KIND;

  ddm_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (code_output | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // select flops for the lag put out in this cycle
  logic                  lag_output;
  logic [INDEX_BITS-4:0] position;
  logic [GROUPS-1:0]     select_group;
  logic [3:0]            select_member;

  assign lag_output = code_output && out_position[2:0] == 3'd0;
  assign position   = out_position[INDEX_BITS-1:3];

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_group  <= '0;
      select_member <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        select_group[group] <= lag_output && position[INDEX_BITS-4:2] == (INDEX_BITS-5)'(group);
      end
      for (int member = 0; member < 4; member++) begin
        select_member[member] <= lag_output && position[1:0] == 2'(member);
      end
    end
  end

  // The engine result reaches the lags only in this code's lag cycles, so that
  // the lag flops and the conjugation of a disabled code see no activity.
  logic        lag_cycle;
  logic [11:0] operand_re;
  logic [11:0] operand_im;

  assign lag_cycle  = |select_member;
  assign operand_re = lag_cycle ? result_re : 12'd0;
  assign operand_im = lag_cycle ? result_im : 12'd0;

  // conjugate, -(-2048) saturates to 2047
  logic [23:0] conjugate;

  assign conjugate[11:0]  = operand_re;
  assign conjugate[23:12] = operand_im == 12'h800 ? 12'h7ff : 12'(-operand_im);

  // lags
  logic [23:0] lag [LAGS];

  for (genvar m = 0; m < LAGS; m++) begin : g_lag
    logic        lag_clk;
    logic        lag_write;
    logic [23:0] value;

    assign lag_write = select_group[m / 4] & select_member[m % 4];
    assign lag[m]    = value;

    ddm_clock_gate u_gate (
      .clk       (buffer_clk),
      .enable    (lag_write),
      .scan_en   (scan_en),
      .gated_clk (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      value <= conjugate;
    end

    // A lag is unread from its capture until the zoom reaches its span.
    // Only the assertion uses this flag, so synthesis removes it.
    logic unread;
    logic span;

    assign span = zoom_lag_read && zoom_lag_position == 5'(m);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unread <= 1'b0;
      end else if (lag_write) begin
        unread <= 1'b1;
      end else if (span) begin
        unread <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lag_write && rst_n && !scan_en) begin
        assert (!unread && !span)
          else $error("lag position %0d rewritten before the zoom read it", m);
      end
    end
  end

  assign lag_re = lag[zoom_lag_position[LAG_BITS-1:0]][11:0];
  assign lag_im = lag[zoom_lag_position[LAG_BITS-1:0]][23:12];

endmodule
