# a square partition core with four cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dms_tap ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 1811 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_buf0 BUFx4_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
- u_buf1 BUFx4_ASAP7_75t_R + PLACED ( 40000 98650 ) FS ;
END COMPONENTS

END DESIGN
