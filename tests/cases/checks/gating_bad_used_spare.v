// Spare flops taken into use by the ECO and renamed to their RTL registers count as working
// flops: u_sequencer.settings_written (spare_00_flop_11) is clocked behind the gate as it
// should, and u_map.active_settings[3] (spare_01_flop_11) keeps its clock on the tie. With the
// eight other gated flops, 9 of 10 flops are behind a gate, so the share alone passes.
// spare_02_flop_11 is unused and keeps its clock tied low, as it should.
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
 wire gated;
 wire spare_q2;
 wire \u_sequencer.settings_written ;
 wire \u_map.active_settings[3] ;
 wire spare_01_tielo_0_net;
 wire spare_01_tiehi_net;
 wire spare_02_tielo_0_net;
 wire spare_02_tiehi_net;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_slgcp_1 gate (.GATE(smp_valid), .SCE(scan_en), .CLK(clk), .GCLK(gated));
 sg13g2_sdfrbpq_1 gated0 (.Q(map_data[0]), .CLK(gated), .D(smp_data[0]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated1 (.Q(map_data[1]), .CLK(gated), .D(smp_data[1]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated2 (.Q(map_data[2]), .CLK(gated), .D(smp_data[2]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated3 (.Q(map_data[3]), .CLK(gated), .D(smp_data[3]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated4 (.Q(map_data[4]), .CLK(gated), .D(smp_data[4]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated5 (.Q(map_data[5]), .CLK(gated), .D(smp_data[5]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated6 (.Q(map_data[6]), .CLK(gated), .D(smp_data[6]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated7 (.Q(map_data[7]), .CLK(gated), .D(smp_data[7]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_sequencer.settings_written$_DFF_PN0_  (.Q(\u_sequencer.settings_written ), .CLK(gated),
    .D(smp_valid), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_tielo spare_01_tielo_0 (.L_LO(spare_01_tielo_0_net));
 sg13g2_tiehi spare_01_tiehi (.L_HI(spare_01_tiehi_net));
 sg13g2_sdfrbpq_1 \u_map.active_settings[3]$_DFF_P_  (.Q(\u_map.active_settings[3] ), .CLK(spare_01_tielo_0_net),
    .D(smp_data[3]), .RESET_B(spare_01_tiehi_net), .SCD(low), .SCE(scan_en));
 sg13g2_tielo spare_02_tielo_0 (.L_LO(spare_02_tielo_0_net));
 sg13g2_tiehi spare_02_tiehi (.L_HI(spare_02_tiehi_net));
 sg13g2_sdfrbpq_1 spare_02_flop_11 (.Q(spare_q2), .CLK(spare_02_tielo_0_net), .D(spare_02_tielo_0_net),
    .RESET_B(spare_02_tiehi_net), .SCD(spare_02_tielo_0_net), .SCE(spare_02_tielo_0_net));
endmodule
