VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 454356 220320 ) ;
COMPONENTS 22 ;
    - chain0_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - chain0_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - chain1_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - chain1_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - chain2_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - chain2_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - chain3_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - chain3_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - chain4_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - chain4_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 60000 ) N ;
    - chain5_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 440000 70000 ) N ;
    - chain5_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 442000 70000 ) N ;
    - chain6_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 440000 80000 ) N ;
    - chain6_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 80000 ) N ;
    - chain7_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 440000 90000 ) N ;
    - chain7_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 442000 90000 ) N ;
    - chain8_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
    - chain8_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 100000 ) N ;
    - u_lane0 cpr_lane + FIXED ( 56160 168480 ) N ;
    - u_lane1 cpr_lane + FIXED ( 56160 112320 ) N ;
    - u_lane2 cpr_lane + FIXED ( 56160 56160 ) N ;
    - u_lane3 cpr_lane + FIXED ( 56160 0 ) N ;
END COMPONENTS
PINS 84 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 110000 ) E ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 220320 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 500 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 27000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1100 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 27600 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1700 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 28200 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2300 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 28800 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2900 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 29400 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 440000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 446000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 442000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 448000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 444000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5300 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31800 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5900 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32400 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6500 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 33000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7100 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 33600 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7700 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 34200 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8300 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 34800 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8900 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 35400 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 9500 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 36000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10100 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 36600 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10700 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 37200 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11300 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 37800 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11900 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 38400 0 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12500 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 39000 0 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13100 0 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 39600 0 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13700 0 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40200 0 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14300 0 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40800 0 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14900 0 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 41400 0 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15500 0 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 42000 0 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 16100 0 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 42600 0 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 16700 0 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 43200 0 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 17300 0 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 43800 0 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 17900 0 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 44400 0 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 18500 0 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 45000 0 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 19100 0 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 45600 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 19700 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 46200 0 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20300 0 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 46800 0 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20900 0 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 47400 0 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21500 0 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 48000 0 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 22100 0 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 48600 0 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 22700 0 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 49200 0 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 23300 0 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 49800 0 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 23900 0 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50400 0 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 24500 0 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 51000 0 ) N ;
END PINS
NETS 93 ;
    - clk ( PIN clk ) ( chain0_reg0 CLK ) ( chain0_reg1 CLK ) ( chain1_reg0 CLK ) ( chain1_reg1 CLK ) ( chain2_reg0 CLK ) ( chain2_reg1 CLK ) ( chain3_reg0 CLK ) ( chain3_reg1 CLK ) ( chain4_reg0 CLK ) ( chain4_reg1 CLK ) ( chain5_reg0 CLK ) ( chain5_reg1 CLK ) ( chain6_reg0 CLK ) ( chain6_reg1 CLK ) ( chain7_reg0 CLK ) ( chain7_reg1 CLK ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( chain8_reg0 CLK ) ( chain8_reg1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg0 SI ) + USE SIGNAL ;
    - chain0_q0 ( chain0_reg0 QN ) ( chain0_reg1 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_reg1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg0 SI ) + USE SIGNAL ;
    - chain1_q0 ( chain1_reg0 QN ) ( chain1_reg1 SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_reg1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg0 SI ) + USE SIGNAL ;
    - chain2_q0 ( chain2_reg0 QN ) ( chain2_reg1 SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_reg1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg0 SI ) + USE SIGNAL ;
    - chain3_q0 ( chain3_reg0 QN ) ( chain3_reg1 SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_reg1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_reg0 SI ) + USE SIGNAL ;
    - chain4_q0 ( chain4_reg0 QN ) ( chain4_reg1 SI ) + USE SIGNAL ;
    - scan_out[4] ( chain4_reg1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_reg0 SI ) + USE SIGNAL ;
    - chain5_q0 ( chain5_reg0 QN ) ( chain5_reg1 SI ) + USE SIGNAL ;
    - scan_out[5] ( chain5_reg1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_reg0 SI ) + USE SIGNAL ;
    - chain6_q0 ( chain6_reg0 QN ) ( chain6_reg1 SI ) + USE SIGNAL ;
    - scan_out[6] ( chain6_reg1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_reg0 SI ) + USE SIGNAL ;
    - chain7_q0 ( chain7_reg0 QN ) ( chain7_reg1 SI ) + USE SIGNAL ;
    - scan_out[7] ( chain7_reg1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_reg0 SI ) + USE SIGNAL ;
    - chain8_q0 ( chain8_reg0 QN ) ( chain8_reg1 SI ) + USE SIGNAL ;
    - scan_out[8] ( chain8_reg1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_lane0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[9] ( u_lane0 scan_out[0] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_lane0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[10] ( u_lane0 scan_out[1] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_lane0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[11] ( u_lane0 scan_out[2] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_lane0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[12] ( u_lane0 scan_out[3] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_lane0 scan_in[4] ) + USE SIGNAL ;
    - scan_out[13] ( u_lane0 scan_out[4] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_lane0 scan_in[5] ) + USE SIGNAL ;
    - scan_out[14] ( u_lane0 scan_out[5] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_lane0 scan_in[6] ) + USE SIGNAL ;
    - scan_out[15] ( u_lane0 scan_out[6] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_lane0 scan_in[7] ) + USE SIGNAL ;
    - scan_out[16] ( u_lane0 scan_out[7] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_lane1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[17] ( u_lane1 scan_out[0] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_lane1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[18] ( u_lane1 scan_out[1] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_lane1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[19] ( u_lane1 scan_out[2] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_lane1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[20] ( u_lane1 scan_out[3] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_lane1 scan_in[4] ) + USE SIGNAL ;
    - scan_out[21] ( u_lane1 scan_out[4] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_lane1 scan_in[5] ) + USE SIGNAL ;
    - scan_out[22] ( u_lane1 scan_out[5] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_lane1 scan_in[6] ) + USE SIGNAL ;
    - scan_out[23] ( u_lane1 scan_out[6] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_lane1 scan_in[7] ) + USE SIGNAL ;
    - scan_out[24] ( u_lane1 scan_out[7] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_lane2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[25] ( u_lane2 scan_out[0] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_lane2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[26] ( u_lane2 scan_out[1] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_lane2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[27] ( u_lane2 scan_out[2] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_lane2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[28] ( u_lane2 scan_out[3] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_lane2 scan_in[4] ) + USE SIGNAL ;
    - scan_out[29] ( u_lane2 scan_out[4] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_lane2 scan_in[5] ) + USE SIGNAL ;
    - scan_out[30] ( u_lane2 scan_out[5] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_lane2 scan_in[6] ) + USE SIGNAL ;
    - scan_out[31] ( u_lane2 scan_out[6] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_lane2 scan_in[7] ) + USE SIGNAL ;
    - scan_out[32] ( u_lane2 scan_out[7] ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_lane3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[33] ( u_lane3 scan_out[0] ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_lane3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[34] ( u_lane3 scan_out[1] ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_lane3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[35] ( u_lane3 scan_out[2] ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_lane3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[36] ( u_lane3 scan_out[3] ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( u_lane3 scan_in[4] ) + USE SIGNAL ;
    - scan_out[37] ( u_lane3 scan_out[4] ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_lane3 scan_in[5] ) + USE SIGNAL ;
    - scan_out[38] ( u_lane3 scan_out[5] ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_lane3 scan_in[6] ) + USE SIGNAL ;
    - scan_out[39] ( u_lane3 scan_out[6] ) ( PIN scan_out[39] ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( u_lane3 scan_in[7] ) + USE SIGNAL ;
    - scan_out[40] ( u_lane3 scan_out[7] ) ( PIN scan_out[40] ) + USE SIGNAL ;
END NETS
END DESIGN
