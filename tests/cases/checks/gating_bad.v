// Clock gating: two of ten flops sit behind the clock gate, one is clocked by an AND gate,
// and the others take clk straight or through a buffer or an inverter.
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
 wire enable;
 wire gated;
 wire gated_buffered;
 wire clk_buffered;
 wire clk_inverted;
 wire clk_anded;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_slgcp_1 gate (.GATE(smp_valid), .SCE(scan_en), .CLK(clk), .GCLK(gated));
 sg13g2_buf_1 gated_buffer (.A(gated), .X(gated_buffered));
 sg13g2_buf_1 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_inv_1 clock_inverter (.A(clk), .Y(clk_inverted));
 sg13g2_and2_1 clock_and (.A(clk), .B(rep_valid), .X(clk_anded));
 sg13g2_sdfrbpq_1 gated0 (.Q(map_data[0]), .CLK(gated), .D(smp_data[0]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated1 (.Q(map_data[1]), .CLK(gated_buffered), .D(smp_data[1]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free2 (.Q(map_data[2]), .CLK(clk), .D(smp_data[2]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free3 (.Q(map_data[3]), .CLK(clk), .D(smp_data[3]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free4 (.Q(map_data[4]), .CLK(clk), .D(smp_data[4]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free5 (.Q(map_data[5]), .CLK(clk), .D(smp_data[5]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free6 (.Q(map_data[6]), .CLK(clk_buffered), .D(smp_data[6]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free7 (.Q(map_data[7]), .CLK(clk_buffered), .D(smp_data[7]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 inverted8 (.Q(map_data[8]), .CLK(clk_inverted), .D(rep_data[0]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 anded9 (.Q(map_data[9]), .CLK(clk_anded), .D(rep_data[1]), .RESET_B(rst_n), .SCD(low), .SCE(scan_en));
endmodule
