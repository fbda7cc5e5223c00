VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2586720 1304100 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5347 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 10080 1288980 FS DO 5347 BY 1 STEP 480 0 ;
END DESIGN
