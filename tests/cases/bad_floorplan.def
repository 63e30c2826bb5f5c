VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 222 STEP 54 270 ;
COMPONENTS 5 ;
    - u_delay.u_bank0 fakeram7_64x256 + FIXED ( 0 5000 ) N ;
    - u_slice.add_1 FAx1_ASAP7_75t_SL + PLACED ( 20000 20000 ) N ;
    - u_slice.add_2 FAx1_ASAP7_75t_SL + PLACED ( 50000 20000 ) N ;
    - u_sum.reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_sum.buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 70000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 30000 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 60000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 10000 ) W ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_sum.reg_0 CLK ) + USE SIGNAL ;
    - sym_data[0] ( PIN sym_data[0] ) ( u_sum.reg_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
