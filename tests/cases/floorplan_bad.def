VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_lane\[0\].u_lane.g_slot\[0\].u_slot.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 20000 5000 ) S ;
    - u_cmd_in.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
    - u_cmd_in.beat\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _000001_ BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - cmd_tdata[0] + NET cmd_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 20000 ) N ;
    - out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 42 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_cmd_in.beat\[0\]$_DFF_P_ CLK ) ( u_cmd_in.beat\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cmd_in.beat\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1 ( u_cmd_in.beat\[0\]$_DFF_P_ QN ) ( u_cmd_in.beat\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_2 ( u_cmd_in.beat\[1\]$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _000001_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
