VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101088 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - u_d INVx1_ASAP7_75t_SL + PLACED ( 7560 540 ) N ;
    - u_e NOR2xp33_ASAP7_75t_SL + PLACED ( 9720 540 ) N ;
    - u_f INVx2_ASAP7_75t_R + PLACED ( 11880 540 ) N ;
    - u_g BUFx2_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
    - u_h DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 18360 540 ) N ;
END COMPONENTS
END DESIGN
