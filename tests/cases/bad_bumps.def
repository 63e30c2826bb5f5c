VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 454356 220320 ) ;
COMPONENTS 4 ;
    - u_lane0 cpr_lane + FIXED ( 56160 168480 ) N ;
    - u_lane1 cpr_lane + FIXED ( 56160 112320 ) N ;
    - u_lane2 cpr_lane + FIXED ( 56160 56160 ) N ;
    - u_lane3 cpr_lane + FIXED ( 56160 0 ) N ;
END COMPONENTS
END DESIGN
