VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2479 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1185120 FS DO 2479 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- u_sample_in.u_ring.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 900000 ) N ;
END COMPONENTS
PINS 2 ;
- map_data[0] + NET map_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 100080 1200000 ) S ;
- smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 1200000 ) S ;
END PINS
NETS 2 ;
- map_data[0] ( PIN map_data[0] ) ;
- smp_data[0] ( PIN smp_data[0] ) ;
END NETS
END DESIGN
