VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - floating_in + NET floating_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED met1 ( 1000 1500 ) ( 3000 * ) ;
    - floating_in ( PIN floating_in ) + USE SIGNAL ;
END NETS
END DESIGN
