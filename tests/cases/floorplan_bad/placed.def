VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 200000 ) ;
ROW ROW_2 asap7sc7p5t 2160 2160 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 197570 N DO 5145 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_pbuf.g_set\[0\].u_group.g_macro\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 7160 100000 ) N ;
    - u_pbuf.g_set\[0\].u_group.g_macro\[1\].u_ram.u_macro fakeram7_64x256 + FIXED ( 50410 100000 ) N ;
    - u_pbuf.g_set\[0\].u_group.g_macro\[2\].u_ram.u_macro fakeram7_64x256 + FIXED ( 7160 53200 ) FN ;
    - u_pbuf.g_set\[0\].u_group.g_macro\[3\].u_ram.u_macro fakeram7_64x256 + FIXED ( 50410 53200 ) N ;
    - u_pbuf.g_set\[1\].u_group.g_macro\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 180000 100000 ) FN ;
    - u_pbuf.g_set\[1\].u_group.g_macro\[1\].u_ram.u_macro fakeram7_64x256 + FIXED ( 246750 100000 ) N ;
    - u_pbuf.g_set\[1\].u_group.g_macro\[2\].u_ram.u_macro fakeram7_64x256 + FIXED ( 180000 53200 ) FN ;
    - u_pbuf.g_set\[1\].u_group.g_macro\[3\].u_ram.u_macro fakeram7_64x256 + FIXED ( 246750 53200 ) N ;
    - u_nbr_store.g_rf\[0\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 90000 164400 ) FN ;
    - u_nbr_store.g_rf\[1\].u_rf.u_macro fakeregfile_128x64 + FIXED ( 120000 150000 ) FN ;
    - u_cmd.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 130000 2160 ) N ;
    - u_cmd.buffer BUFx2_ASAP7_75t_L + PLACED ( 41000 120000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 140000 200 ) N ;
    - nbr_data[0] + NET nbr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 60000 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -200 -16 ) ( 200 16 )
        + FIXED ( 279800 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 279800 21000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 279800 22000 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -1000 ) ( 800 1000 )
        + FIXED ( 140000 199000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 46667 200000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 2160 ) ( 20000 197840 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_cmd.state_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - nbr_data[0] ( PIN nbr_data[0] ) ( u_cmd.buffer A )
      + ROUTED M8 ( 60000 10000 ) ( 120000 * ) ;
END NETS
END DESIGN
