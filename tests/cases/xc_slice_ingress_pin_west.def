VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 29440 16320 ) ;
ROW ROW_0 unithd 5520 2720 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 5440 FS DO 40 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 8160 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 10880 FS DO 40 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - rank_q_0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 2720 ) N ;
    - rank_q_1_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 5440 ) FS ;
    - rank_q_2_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 8160 ) N ;
    - buffer_0 sky130_fd_sc_hd__buf_1 + PLACED ( 15180 2720 ) N ;
    - buffer_1 sky130_fd_sc_hd__buf_1 + PLACED ( 16560 2720 ) N ;
    - buffer_2 sky130_fd_sc_hd__buf_1 + PLACED ( 15180 5440 ) FS ;
    - buffer_3 sky130_fd_sc_hd__buf_1 + PLACED ( 15180 8160 ) N ;
    - buffer_4 sky130_fd_sc_hd__buf_1 + PLACED ( 16560 8160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -800 -800 ) ( 800 800 )
        + FIXED ( 14720 8160 ) N ;
    - ingress_data[0] + NET ingress_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 8500 ) N ;
    - egress_data[0] + NET egress_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 10350 15820 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 12190 500 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ;
    - ingress_data[0] ( PIN ingress_data[0] ) ;
    - egress_data[0] ( PIN egress_data[0] ) ;
    - rst_n ( PIN rst_n ) ;
END NETS
END DESIGN
