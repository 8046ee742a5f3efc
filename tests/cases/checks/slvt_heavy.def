# two SLVT cells out of four
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dms_tap ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 20000 30000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28650 FS DO 333 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_buf0 BUFx4_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
- u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 8000 28650 ) FS ;
END COMPONENTS

END DESIGN
