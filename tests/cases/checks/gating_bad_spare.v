// Two gated flops pass, and of two spare flops spare_00 is clocked from clk while spare_01
// keeps its clock tied low as it should.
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
 wire gated;
 wire spare_q0;
 wire spare_q1;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 gate (.GATE(smp_valid), .SCE(scan_en), .CLK(clk), .GCLK(gated));
 sg13g2_sdfrbpq_1 gated0 (.Q(map_data[0]), .CLK(gated), .D(smp_data[0]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated1 (.Q(map_data[1]), .CLK(gated), .D(smp_data[1]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_00_flop_11 (.Q(spare_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(low), .SCE(low));
 sg13g2_sdfrbpq_1 spare_01_flop_11 (.Q(spare_q1), .CLK(low), .D(low), .RESET_B(high), .SCD(low), .SCE(low));
endmodule
