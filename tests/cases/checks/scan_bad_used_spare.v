// Spare flops taken into use by the ECO and renamed to their RTL registers, wired wrong beside
// eight good chains: u_map.active_settings[3] (spare_00_flop_11) ends chain 4 but keeps its
// clock on the tie, u_sequencer.settings_written (spare_01_flop_11) keeps SCD and SCE on their
// tie, and u_map.active_settings[2] (spare_02_flop_11) takes SCE from scan_en but no chain runs
// through it. spare_03_flop_11 is unused and keeps its ties, as it should.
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
 wire q0_0;
 wire q0_1;
 wire q1_0;
 wire q1_1;
 wire q2_0;
 wire q2_1;
 wire q3_0;
 wire q3_1;
 wire q4_0;
 wire \u_map.active_settings[3] ;
 wire q5_0;
 wire q5_1;
 wire q6_0;
 wire q6_1;
 wire q7_0;
 wire q7_1;
 wire \u_sequencer.settings_written ;
 wire \u_map.active_settings[2] ;
 wire spare_q3;
 wire spare_00_tielo_0_net;
 wire spare_00_tiehi_net;
 wire spare_01_tielo_0_net;
 wire spare_02_tielo_0_net;
 wire spare_02_tiehi_net;
 wire spare_03_tielo_0_net;
 wire spare_03_tiehi_net;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 flop0_0 (.Q(q0_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop0_1 (.Q(q0_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q0_0), .SCE(scan_en));
 sg13g2_buf_1 out0 (.A(q0_1), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 flop1_0 (.Q(q1_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop1_1 (.Q(q1_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q1_0), .SCE(scan_en));
 sg13g2_buf_1 out1 (.A(q1_1), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 flop2_0 (.Q(q2_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop2_1 (.Q(q2_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q2_0), .SCE(scan_en));
 sg13g2_buf_1 out2 (.A(q2_1), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 flop3_0 (.Q(q3_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop3_1 (.Q(q3_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q3_0), .SCE(scan_en));
 sg13g2_buf_1 out3 (.A(q3_1), .X(scan_out[3]));
 sg13g2_sdfrbpq_1 flop4_0 (.Q(q4_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_map.active_settings[3]$_DFF_P_  (.Q(\u_map.active_settings[3] ), .CLK(spare_00_tielo_0_net),
    .D(q4_0), .RESET_B(spare_00_tiehi_net), .SCD(q4_0), .SCE(scan_en));
 sg13g2_buf_1 out4 (.A(\u_map.active_settings[3] ), .X(scan_out[4]));
 sg13g2_sdfrbpq_1 flop5_0 (.Q(q5_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop5_1 (.Q(q5_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q5_0), .SCE(scan_en));
 sg13g2_buf_1 out5 (.A(q5_1), .X(scan_out[5]));
 sg13g2_sdfrbpq_1 flop6_0 (.Q(q6_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop6_1 (.Q(q6_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q6_0), .SCE(scan_en));
 sg13g2_buf_1 out6 (.A(q6_1), .X(scan_out[6]));
 sg13g2_sdfrbpq_1 flop7_0 (.Q(q7_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop7_1 (.Q(q7_1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q7_0), .SCE(scan_en));
 sg13g2_buf_1 out7 (.A(q7_1), .X(scan_out[7]));
 sg13g2_tielo spare_00_tielo_0 (.L_LO(spare_00_tielo_0_net));
 sg13g2_tiehi spare_00_tiehi (.L_HI(spare_00_tiehi_net));
 sg13g2_tielo spare_01_tielo_0 (.L_LO(spare_01_tielo_0_net));
 sg13g2_sdfrbpq_1 \u_sequencer.settings_written$_DFF_PN0_  (.Q(\u_sequencer.settings_written ), .CLK(clk),
    .D(smp_valid), .RESET_B(rst_n), .SCD(spare_01_tielo_0_net), .SCE(spare_01_tielo_0_net));
 sg13g2_tielo spare_02_tielo_0 (.L_LO(spare_02_tielo_0_net));
 sg13g2_tiehi spare_02_tiehi (.L_HI(spare_02_tiehi_net));
 sg13g2_sdfrbpq_1 \u_map.active_settings[2]$_DFF_P_  (.Q(\u_map.active_settings[2] ), .CLK(clk),
    .D(smp_data[2]), .RESET_B(spare_02_tiehi_net), .SCD(spare_02_tielo_0_net), .SCE(scan_en));
 sg13g2_tielo spare_03_tielo_0 (.L_LO(spare_03_tielo_0_net));
 sg13g2_tiehi spare_03_tiehi (.L_HI(spare_03_tiehi_net));
 sg13g2_sdfrbpq_1 spare_03_flop_11 (.Q(spare_q3), .CLK(spare_03_tielo_0_net), .D(spare_03_tielo_0_net),
    .RESET_B(spare_03_tiehi_net), .SCD(spare_03_tielo_0_net), .SCE(spare_03_tielo_0_net));
endmodule
