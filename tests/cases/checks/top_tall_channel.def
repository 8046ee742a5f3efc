# SRAMs 20 um above u_tap2 and 11.88 um above the other partitions, every other channel within 12 um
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
- u_sram_0_0 fakeram_256x64 + FIXED ( 5810 130680 ) N ;
- u_sram_0_1 fakeram_256x64 + FIXED ( 23030 130680 ) N ;
- u_sram_0_2 fakeram_256x64 + FIXED ( 40250 130680 ) N ;
- u_sram_0_3 fakeram_256x64 + FIXED ( 57470 130680 ) N ;
- u_tap1 dms_tap + FIXED ( 85000 5400 ) N ;
- u_sram_1_0 fakeram_256x64 + FIXED ( 85810 130680 ) N ;
- u_sram_1_1 fakeram_256x64 + FIXED ( 103030 130680 ) N ;
- u_sram_1_2 fakeram_256x64 + FIXED ( 120250 130680 ) N ;
- u_sram_1_3 fakeram_256x64 + FIXED ( 137470 130680 ) N ;
- u_tap2 dms_tap + FIXED ( 165000 5400 ) N ;
- u_sram_2_0 fakeram_256x64 + FIXED ( 165810 138800 ) N ;
- u_sram_2_1 fakeram_256x64 + FIXED ( 183030 138800 ) N ;
- u_sram_2_2 fakeram_256x64 + FIXED ( 200250 138800 ) N ;
- u_sram_2_3 fakeram_256x64 + FIXED ( 217470 138800 ) N ;
- u_tap3 dms_tap + FIXED ( 245000 5400 ) N ;
- u_sram_3_0 fakeram_256x64 + FIXED ( 245810 130680 ) N ;
- u_sram_3_1 fakeram_256x64 + FIXED ( 263030 130680 ) N ;
- u_sram_3_2 fakeram_256x64 + FIXED ( 280250 130680 ) N ;
- u_sram_3_3 fakeram_256x64 + FIXED ( 297470 130680 ) N ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 198650 ) FS ;
END COMPONENTS

END DESIGN
