VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bds_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - core_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - core_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 4000 1620 ) N ;
    - core_q[2] SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - core_q[3] SDFHx1_ASAP7_75t_R + PLACED ( 10000 1620 ) N ;
    - core_q[4] SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - core_q[5] SDFHx1_ASAP7_75t_R + PLACED ( 16000 1620 ) N ;
    - port_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - port_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 10000 3780 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -9000 -144 ) ( 9000 144 ) + FIXED ( 10000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -9000 -144 ) ( 9000 144 ) + FIXED ( 10000 10000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 19958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1500 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 19958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 19958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 19958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 19958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14000 19958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16000 19958 ) N ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( core_q[0] CLK ) ( core_q[1] CLK ) ( core_q[2] CLK ) ( core_q[3] CLK ) ( core_q[4] CLK ) ( core_q[5] CLK ) + USE SIGNAL ;
    - port_clk ( PIN port_clk ) ( port_q[0] CLK ) ( port_q[1] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_q[0] SE ) ( core_q[1] SE ) ( core_q[2] SE ) ( core_q[3] SE ) ( core_q[4] SE ) ( core_q[5] SE ) ( port_q[0] SE ) ( port_q[1] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_q[0] SI ) + USE SIGNAL ;
    - chain_0_1 ( core_q[0] QN ) ( core_q[1] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_q[1] QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_q[2] SI ) + USE SIGNAL ;
    - chain_1_1 ( core_q[2] QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( core_q[3] QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( core_q[4] SI ) + USE SIGNAL ;
    - chain_2_1 ( core_q[4] QN ) ( core_q[5] SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( core_q[5] QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( port_q[0] SI ) + USE SIGNAL ;
    - chain_3_1 ( port_q[0] QN ) ( port_q[1] SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( port_q[1] QN ) + USE SIGNAL ;
END NETS
END DESIGN
