VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 329048 844560 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 6073 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 6073 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 6073 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 6073 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_slice\[0\].u_slice dtc_slice + FIXED ( 540 41040 ) N ;
    - g_slice\[1\].u_slice dtc_slice + FIXED ( 204498 41040 ) FN ;
    - g_slice\[2\].u_slice dtc_slice + FIXED ( 540 233280 ) N ;
    - g_slice\[3\].u_slice dtc_slice + FIXED ( 204498 233280 ) FN ;
    - g_slice\[4\].u_slice dtc_slice + FIXED ( 540 425520 ) N ;
    - g_slice\[5\].u_slice dtc_slice + FIXED ( 204498 431520 ) FN ;
    - g_slice\[6\].u_slice dtc_slice + FIXED ( 540 617760 ) N ;
    - g_slice\[7\].u_slice dtc_slice + FIXED ( 204498 617760 ) FN ;
    - u_spine_a BUFx4_ASAP7_75t_SL + PLACED ( 140000 540 ) N ;
    - u_spine_b INVx2_ASAP7_75t_SL + PLACED ( 142160 540 ) N ;
    - u_spine_c NAND2xp5_ASAP7_75t_SL + PLACED ( 144320 540 ) N ;
    - u_spine_d DFFHQNx1_ASAP7_75t_L + PLACED ( 146480 540 ) N ;
END COMPONENTS
END DESIGN
