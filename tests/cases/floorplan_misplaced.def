VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fibrolite_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163674 245430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3011 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3011 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 1080 109080 N DO 3011 BY 1 STEP 54 0 ;
ROW ROW_900 asap7sc7p5t 1080 244080 N DO 3011 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_port\[0\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 21060 207360 ) N ;
    - g_port\[1\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 29420 181440 ) FN ;
    - g_port\[2\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 21060 151200 ) N ;
    - g_port\[3\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 29420 120960 ) N ;
    - g_port\[4\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 21060 90720 ) N ;
    - g_port\[5\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 29420 60480 ) FN ;
    - g_port\[6\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 21060 30240 ) N ;
    - g_port\[7\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 29420 4320 ) FN ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 50004 109080 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 52002 109080 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 109080 ) N ;
    - stray_inverter INVx1_ASAP7_75t_R + PLACED ( 120000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81852 245388 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 245388 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82860 245388 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 245388 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 245388 ) N ;
    - ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 240012 ) N ;
    - ingress2_valid + NET ingress2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 163632 150012 ) N ;
    - egress0_valid + NET egress0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 163632 240012 ) N ;
    - egress7_valid + NET egress7_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 163632 30012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -600 -600 ) ( 600 600 )
        + FIXED ( 80000 244800 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 100000 0 ) ( 163674 20000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 162594 1350 )
      NEW M5 120 + SHAPE STRIPE ( 70000 1080 ) ( 70000 244350 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( loose_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( loose_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) ;
    - chain_link ( first_flop QN ) ( second_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) ;
    - egress0_valid ( PIN egress0_valid ) ( loose_flop QN ) ( stray_inverter A )
      + ROUTED M8 ( 60000 110000 ) ( 163639 * ) ;
    - ingress0_valid ( PIN ingress0_valid ) ( first_flop D ) ( second_flop D ) ( loose_flop D ) ;
END NETS
END DESIGN
