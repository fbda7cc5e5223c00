VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2573280 1300320 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5319 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
- spare_00_tielo_0 sg13g2_tielo + PLACED ( 1000000 1000000 ) N ;
- spare_00_tiehi sg13g2_tiehi + PLACED ( 1002400 1000000 ) N ;
- spare_00_flop_11 sg13g2_sdfrbpq_1 + PLACED ( 1004800 1000000 ) N ;
- spare_00_nand2_4 sg13g2_nand2_1 + PLACED ( 1024000 1000000 ) N ;
- spare_01_tielo_0 sg13g2_tielo + PLACED ( 1000000 1003780 ) N ;
- spare_01_inv_2_0 sg13g2_inv_2 + PLACED ( 1002400 1003780 ) N ;
- spare_01_inv_2_1 sg13g2_inv_2 + PLACED ( 1004800 1003780 ) N ;
- spare_01_inv_2_2 sg13g2_inv_2 + PLACED ( 1007200 1003780 ) N ;
- spare_01_inv_2_3 sg13g2_inv_2 + PLACED ( 1009600 1003780 ) N ;
- spare_01_inv_2_4 sg13g2_inv_2 + PLACED ( 1012000 1003780 ) N ;
- spare_01_inv_2_5 sg13g2_inv_2 + PLACED ( 1014400 1003780 ) N ;
- spare_01_inv_2_6 sg13g2_inv_2 + PLACED ( 1016800 1003780 ) N ;
- spare_01_inv_2_7 sg13g2_inv_2 + PLACED ( 1019200 1003780 ) N ;
- spare_01_inv_2_8 sg13g2_inv_2 + PLACED ( 1021600 1003780 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1200000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1250000 0 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( spare_00_flop_11 CLK ) ;
- scan_en ( PIN scan_en ) ( spare_00_flop_11 SCE ) ;
- spare_00_low_0 ( spare_00_flop_11 SCD ) ( spare_00_flop_11 D ) ( spare_00_nand2_4 A ) ( spare_00_tielo_0 L_LO ) ;
- spare_00_high ( spare_00_tiehi L_HI ) ( spare_00_flop_11 RESET_B ) ;
- spare_01_low_0 ( spare_01_tielo_0 L_LO ) ( spare_01_inv_2_0 A ) ( spare_01_inv_2_1 A ) ( spare_01_inv_2_2 A ) ( spare_01_inv_2_3 A ) ( spare_01_inv_2_4 A ) ( spare_01_inv_2_5 A ) ( spare_01_inv_2_6 A ) ( spare_01_inv_2_7 A ) ( spare_01_inv_2_8 A ) ;
END NETS
END DESIGN
