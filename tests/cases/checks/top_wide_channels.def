# partitions 20 um apart and SRAM groups 23.1 um apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dms_top ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 350000 200000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6401 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 198650 FS DO 6401 BY 1 STEP 54 0 ;

COMPONENTS 21 ;
- u_tap0 dms_tap + FIXED ( 5000 5400 ) N ;
- u_sram_0_0 fakeram_256x64 + FIXED ( 6560 125000 ) N ;
- u_sram_0_1 fakeram_256x64 + FIXED ( 23280 125000 ) N ;
- u_sram_0_2 fakeram_256x64 + FIXED ( 40000 125000 ) N ;
- u_sram_0_3 fakeram_256x64 + FIXED ( 56720 125000 ) N ;
- u_tap1 dms_tap + FIXED ( 95000 5400 ) N ;
- u_sram_1_0 fakeram_256x64 + FIXED ( 96560 125000 ) N ;
- u_sram_1_1 fakeram_256x64 + FIXED ( 113280 125000 ) N ;
- u_sram_1_2 fakeram_256x64 + FIXED ( 130000 125000 ) N ;
- u_sram_1_3 fakeram_256x64 + FIXED ( 146720 125000 ) N ;
- u_tap2 dms_tap + FIXED ( 185000 5400 ) N ;
- u_sram_2_0 fakeram_256x64 + FIXED ( 186560 125000 ) N ;
- u_sram_2_1 fakeram_256x64 + FIXED ( 203280 125000 ) N ;
- u_sram_2_2 fakeram_256x64 + FIXED ( 220000 125000 ) N ;
- u_sram_2_3 fakeram_256x64 + FIXED ( 236720 125000 ) N ;
- u_tap3 dms_tap + FIXED ( 275000 5400 ) N ;
- u_sram_3_0 fakeram_256x64 + FIXED ( 276560 125000 ) N ;
- u_sram_3_1 fakeram_256x64 + FIXED ( 293280 125000 ) N ;
- u_sram_3_2 fakeram_256x64 + FIXED ( 310000 125000 ) N ;
- u_sram_3_3 fakeram_256x64 + FIXED ( 326720 125000 ) N ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 198650 ) FS ;
END COMPONENTS

END DESIGN
