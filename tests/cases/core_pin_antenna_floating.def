VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - u_slice0 xc_slice + FIXED ( 100000 100000 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ingress_data[0] + NET ingress_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_slice0 clk ) + USE CLOCK
      + ROUTED met2 ( 1000 1500 ) ( 100000 * ) ;
    - ingress_data[0] ( PIN ingress_data[0] ) ( ANTENNA_1 DIODE ) + USE SIGNAL
      + ROUTED met2 ( 20000 0 ) ( * 20500 ) ;
END NETS
END DESIGN
