VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN impatiens_pfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1000000 ) ( 600000 1000000 ) ( 600000 550000 ) ( 1000000 550000 ) ( 1000000 0 ) ;

ROW ROW_0 unithd 13800 13600 N DO 2000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 13800 16320 FS DO 2000 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 13800 700000 N DO 2000 BY 1 STEP 460 0 ;

COMPONENTS 4 ;
    - u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50000 100000 ) E ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 800000 800000 ) N ;
    - u_scan sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 13600 ) N ;
    - u_loose sky130_fd_sc_hd__inv_2 ;
END COMPONENTS

PINS 5 ;
    - fft_rx_valid + NET fft_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 599400 900000 ) N ;
    - fft_tx_valid + NET fft_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 300000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 800 400000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 210000 ) N ;
END PINS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_scan CLK ) ( u_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan Q ) + USE SIGNAL ;
    - fft_tx_valid ( PIN fft_tx_valid ) ( u_flop Q ) + USE SIGNAL
      + ROUTED met5 ( 500 300000 ) ( 800000 * ) ;
END NETS

END DESIGN
