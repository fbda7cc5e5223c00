// Control outputs after reset: map_last comes from a flop whose reset is tied off and which
// only reloads itself, so it stays unknown. The other control outputs come from reset flops.
module ddm (clk,
    map_last,
    map_ready,
    map_valid,
    rep_last,
    rep_ready,
    rep_valid,
    rst_n,
    scan_en,
    smp_valid,
    test_mode,
    map_data,
    rep_data,
    scan_in,
    scan_out,
    smp_data);
 input clk;
 output map_last;
 input map_ready;
 output map_valid;
 input rep_last;
 output rep_ready;
 input rep_valid;
 input rst_n;
 input scan_en;
 input smp_valid;
 input test_mode;
 output [31:0] map_data;
 input [19:0] rep_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [7:0] smp_data;

 wire low;
 wire high;
 wire last;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_sdfrbpq_1 ready_reg (.Q(rep_ready), .CLK(clk), .D(high), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 valid_reg (.Q(map_valid), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(rep_ready), .SCE(scan_en));
 sg13g2_sdfrbpq_1 last_reg (.Q(last), .CLK(clk), .D(last), .RESET_B(high), .SCD(map_valid), .SCE(scan_en));
 sg13g2_buf_1 last_out (.A(last), .X(map_last));
 sg13g2_sdfrbpq_1 scan_reg0 (.Q(scan_out[0]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg1 (.Q(scan_out[1]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg2 (.Q(scan_out[2]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg3 (.Q(scan_out[3]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg4 (.Q(scan_out[4]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg5 (.Q(scan_out[5]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg6 (.Q(scan_out[6]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 scan_reg7 (.Q(scan_out[7]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
endmodule
