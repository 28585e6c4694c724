VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 329048 844560 ) ;
ROW ROW_3114 asap7sc7p5t 540 841320 FS DO 6073 BY 1 STEP 54 0 ;
ROW ROW_3115 asap7sc7p5t 540 841590 N DO 6073 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - eco_port_rreq_addr0 BUFx4_ASAP7_75t_L + PLACED ( 213008 841320 ) FS ;
    - eco_port_rreq_valid BUFx4_ASAP7_75t_L + PLACED ( 215888 841590 ) N ;
    - eco_port_wr_data0 BUFx4_ASAP7_75t_L + PLACED ( 260004 841320 ) FS ;
    - eco_port_rdata_data0 BUFx4_ASAP7_75t_L + PLACED ( 218900 841590 ) N ;
    - PHY_EDGE_ROW_3114_Right TAPCELL_ASAP7_75t_L + FIXED ( 328374 841320 ) FS ;
END COMPONENTS
PINS 4 ;
    - l2_rreq_addr[0] + NET l2_rreq_addr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 213008 844310 ) N ;
    - l2_rreq_valid + NET l2_rreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 215888 844310 ) N ;
    - l2_wr_data[0] + NET l2_wr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 260004 844310 ) N ;
    - l2_rdata_data[0] + NET l2_rdata_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 300012 844310 ) N ;
END PINS
NETS 4 ;
    - l2_rreq_addr[0] ( PIN l2_rreq_addr[0] ) ( eco_port_rreq_addr0 Y ) + USE SIGNAL ;
    - l2_rreq_valid ( PIN l2_rreq_valid ) ( eco_port_rreq_valid Y ) + USE SIGNAL ;
    - l2_wr_data[0] ( PIN l2_wr_data[0] ) ( eco_port_wr_data0 Y ) + USE SIGNAL ;
    - l2_rdata_data[0] ( PIN l2_rdata_data[0] ) ( eco_port_rdata_data0 A ) + USE SIGNAL ;
END NETS
END DESIGN
