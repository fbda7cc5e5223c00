# Spare flops taken into use by the ECO and renamed to their RTL registers, wired wrong beside
# eight good chains of two flops: u_map.active_settings[3] (spare_00_flop_11) ends chain 4 but
# keeps its clock on the tie, u_sequencer.settings_written (spare_01_flop_11) keeps SCD and SCE
# on their tie, and u_map.active_settings[2] (spare_02_flop_11) takes SCE from scan_en but no
# chain runs through it. Cluster 03 is unused and keeps its ties, as it should. Like
# floorplan_bad_spare.def, the file has no macros and few pins, so those items fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2573280 1300320 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5319 BY 1 STEP 480 0 ;
COMPONENTS 28 ;
- flop0_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
- flop0_1 sg13g2_sdfrbpq_1 + PLACED ( 1020160 1000000 ) N ;
- flop1_0 sg13g2_sdfrbpq_1 + PLACED ( 1040320 1000000 ) N ;
- flop1_1 sg13g2_sdfrbpq_1 + PLACED ( 1060480 1000000 ) N ;
- flop2_0 sg13g2_sdfrbpq_1 + PLACED ( 1080640 1000000 ) N ;
- flop2_1 sg13g2_sdfrbpq_1 + PLACED ( 1100800 1000000 ) N ;
- flop3_0 sg13g2_sdfrbpq_1 + PLACED ( 1120960 1000000 ) N ;
- flop3_1 sg13g2_sdfrbpq_1 + PLACED ( 1141120 1000000 ) N ;
- flop4_0 sg13g2_sdfrbpq_1 + PLACED ( 1161280 1000000 ) N ;
- u_map.active_settings\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1181440 1000000 ) N ;
- flop5_0 sg13g2_sdfrbpq_1 + PLACED ( 1201600 1000000 ) N ;
- flop5_1 sg13g2_sdfrbpq_1 + PLACED ( 1221760 1000000 ) N ;
- flop6_0 sg13g2_sdfrbpq_1 + PLACED ( 1241920 1000000 ) N ;
- flop6_1 sg13g2_sdfrbpq_1 + PLACED ( 1262080 1000000 ) N ;
- flop7_0 sg13g2_sdfrbpq_1 + PLACED ( 1282240 1000000 ) N ;
- flop7_1 sg13g2_sdfrbpq_1 + PLACED ( 1302400 1000000 ) N ;
- spare_00_tielo_0 sg13g2_tielo + PLACED ( 1000000 1003780 ) N ;
- spare_00_tiehi sg13g2_tiehi + PLACED ( 1020160 1003780 ) N ;
- spare_00_nand2_4 sg13g2_nand2_1 + PLACED ( 1040320 1003780 ) N ;
- spare_01_tielo_0 sg13g2_tielo + PLACED ( 1060480 1003780 ) N ;
- u_sequencer.settings_written$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1080640 1003780 ) N ;
- spare_02_tielo_0 sg13g2_tielo + PLACED ( 1100800 1003780 ) N ;
- spare_02_tiehi sg13g2_tiehi + PLACED ( 1120960 1003780 ) N ;
- u_map.active_settings\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1141120 1003780 ) N ;
- spare_03_tielo_0 sg13g2_tielo + PLACED ( 1161280 1003780 ) N ;
- spare_03_tiehi sg13g2_tiehi + PLACED ( 1181440 1003780 ) N ;
- spare_03_flop_11 sg13g2_sdfrbpq_1 + PLACED ( 1201600 1003780 ) N ;
- spare_03_nand2_4 sg13g2_nand2_1 + PLACED ( 1221760 1003780 ) N ;
END COMPONENTS
PINS 20 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1100000 500 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1110080 500 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1120160 500 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1130240 500 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1140320 500 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1150400 500 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1160480 500 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1170560 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1180640 500 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1190720 500 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1200800 500 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1210880 500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1220960 500 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1231040 500 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1241120 500 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1251200 500 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1261280 500 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1271360 500 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1281440 500 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1291520 500 ) N ;
END PINS
NETS 35 ;
- test_mode ( PIN test_mode ) ;
- clk ( PIN clk ) ( flop0_0 CLK ) ( flop0_1 CLK ) ( flop1_0 CLK ) ( flop1_1 CLK ) ( flop2_0 CLK ) ( flop2_1 CLK ) ( flop3_0 CLK ) ( flop3_1 CLK ) ( flop4_0 CLK ) ( flop5_0 CLK ) ( flop5_1 CLK ) ( flop6_0 CLK ) ( flop6_1 CLK ) ( flop7_0 CLK ) ( flop7_1 CLK ) ( u_sequencer.settings_written$_DFF_PN0_ CLK ) ( u_map.active_settings\[2\]$_DFF_P_ CLK ) ;
- rst_n ( PIN rst_n ) ( flop0_0 RESET_B ) ( flop0_1 RESET_B ) ( flop1_0 RESET_B ) ( flop1_1 RESET_B ) ( flop2_0 RESET_B ) ( flop2_1 RESET_B ) ( flop3_0 RESET_B ) ( flop3_1 RESET_B ) ( flop4_0 RESET_B ) ( flop5_0 RESET_B ) ( flop5_1 RESET_B ) ( flop6_0 RESET_B ) ( flop6_1 RESET_B ) ( flop7_0 RESET_B ) ( flop7_1 RESET_B ) ( u_sequencer.settings_written$_DFF_PN0_ RESET_B ) ;
- scan_en ( PIN scan_en ) ( flop0_0 SCE ) ( flop0_1 SCE ) ( flop1_0 SCE ) ( flop1_1 SCE ) ( flop2_0 SCE ) ( flop2_1 SCE ) ( flop3_0 SCE ) ( flop3_1 SCE ) ( flop4_0 SCE ) ( u_map.active_settings\[3\]$_DFF_P_ SCE ) ( flop5_0 SCE ) ( flop5_1 SCE ) ( flop6_0 SCE ) ( flop6_1 SCE ) ( flop7_0 SCE ) ( flop7_1 SCE ) ( u_map.active_settings\[2\]$_DFF_P_ SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0_0 SCD ) ;
- q0_0 ( flop0_0 Q ) ( flop0_1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop0_1 Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1_0 SCD ) ;
- q1_0 ( flop1_0 Q ) ( flop1_1 SCD ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop1_1 Q ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2_0 SCD ) ;
- q2_0 ( flop2_0 Q ) ( flop2_1 SCD ) ;
- scan_out[2] ( PIN scan_out[2] ) ( flop2_1 Q ) ;
- scan_in[3] ( PIN scan_in[3] ) ( flop3_0 SCD ) ;
- q3_0 ( flop3_0 Q ) ( flop3_1 SCD ) ;
- scan_out[3] ( PIN scan_out[3] ) ( flop3_1 Q ) ;
- scan_in[4] ( PIN scan_in[4] ) ( flop4_0 SCD ) ;
- q4_0 ( flop4_0 Q ) ( u_map.active_settings\[3\]$_DFF_P_ SCD ) ;
- scan_out[4] ( PIN scan_out[4] ) ( u_map.active_settings\[3\]$_DFF_P_ Q ) ;
- scan_in[5] ( PIN scan_in[5] ) ( flop5_0 SCD ) ;
- q5_0 ( flop5_0 Q ) ( flop5_1 SCD ) ;
- scan_out[5] ( PIN scan_out[5] ) ( flop5_1 Q ) ;
- scan_in[6] ( PIN scan_in[6] ) ( flop6_0 SCD ) ;
- q6_0 ( flop6_0 Q ) ( flop6_1 SCD ) ;
- scan_out[6] ( PIN scan_out[6] ) ( flop6_1 Q ) ;
- scan_in[7] ( PIN scan_in[7] ) ( flop7_0 SCD ) ;
- q7_0 ( flop7_0 Q ) ( flop7_1 SCD ) ;
- scan_out[7] ( PIN scan_out[7] ) ( flop7_1 Q ) ;
- spare_00_tielo_0_net ( spare_00_tielo_0 L_LO ) ( u_map.active_settings\[3\]$_DFF_P_ CLK ) ( spare_00_nand2_4 A ) ( spare_00_nand2_4 B ) ;
- spare_00_tiehi_net ( spare_00_tiehi L_HI ) ( u_map.active_settings\[3\]$_DFF_P_ RESET_B ) ;
- spare_01_tielo_0_net ( spare_01_tielo_0 L_LO ) ( u_sequencer.settings_written$_DFF_PN0_ SCD ) ( u_sequencer.settings_written$_DFF_PN0_ SCE ) ;
- spare_02_tielo_0_net ( spare_02_tielo_0 L_LO ) ( u_map.active_settings\[2\]$_DFF_P_ SCD ) ;
- spare_02_tiehi_net ( spare_02_tiehi L_HI ) ( u_map.active_settings\[2\]$_DFF_P_ RESET_B ) ;
- spare_03_tielo_0_net ( spare_03_tielo_0 L_LO ) ( spare_03_flop_11 CLK ) ( spare_03_flop_11 SCE ) ( spare_03_flop_11 SCD ) ( spare_03_flop_11 D ) ( spare_03_nand2_4 A ) ( spare_03_nand2_4 B ) ;
- spare_03_tiehi_net ( spare_03_tiehi L_HI ) ( spare_03_flop_11 RESET_B ) ;
END NETS
END DESIGN
