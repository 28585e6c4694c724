VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123984 185760 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2276 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 184950 N DO 2276 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- sram0 fakeram_256x128 + FIXED ( 540 576 ) FN ;
- sram1 fakeram_256x128 + FIXED ( 30976 576 ) FN ;
- sram2 fakeram_256x128 + FIXED ( 61412 576 ) N ;
- sram3 fakeram_256x128 + FIXED ( 91848 576 ) FN ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 120000 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 61026 120000 ) N ;
- scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 62052 120000 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 120000 ) N ;
END COMPONENTS
PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 123734 2004 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 123734 2100 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 60012 185510 ) N ;
END PINS
BLOCKAGES 4 ;
- PLACEMENT + SOFT RECT ( 21260 576 ) ( 30976 84576 ) ;
- PLACEMENT + SOFT RECT ( 51696 576 ) ( 61412 84576 ) ;
- PLACEMENT + SOFT RECT ( 82132 576 ) ( 91848 84576 ) ;
- PLACEMENT + SOFT RECT ( 112568 576 ) ( 123444 84576 ) ;
END BLOCKAGES
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
- scan_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
- scan_b ( flop_b QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
- scan_out[0] ( scan_lockup_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
- req_valid ( PIN req_valid ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
