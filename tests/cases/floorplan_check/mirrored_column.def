VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaping_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209520 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3840 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - g_engine\[0\].u_engine.u_bounded.u_macro fakeram7_128x64 + FIXED ( 25832 12480 ) FN ;
    - g_engine\[0\].u_engine.u_exact.u_macro fakeram7_128x64 + FIXED ( 25832 34080 ) FN ;
    - g_engine\[0\].u_engine.u_root.u_macro fakeram_256x64 + FIXED ( 25832 55680 ) FN ;
    - g_engine\[1\].u_engine.u_bounded.u_macro fakeram7_128x64 + FIXED ( 42552 12480 ) FN ;
    - g_engine\[1\].u_engine.u_exact.u_macro fakeram7_128x64 + FIXED ( 42552 34080 ) FN ;
    - g_engine\[1\].u_engine.u_root.u_macro fakeram_256x64 + FIXED ( 42552 55680 ) FN ;
    - g_engine\[2\].u_engine.u_bounded.u_macro fakeram7_128x64 + FIXED ( 108776 12480 ) N ;
    - g_engine\[2\].u_engine.u_exact.u_macro fakeram7_128x64 + FIXED ( 108776 34080 ) N ;
    - g_engine\[2\].u_engine.u_root.u_macro fakeram_256x64 + FIXED ( 108776 55680 ) N ;
    - g_engine\[3\].u_engine.u_bounded.u_macro fakeram7_128x64 + FIXED ( 125496 12480 ) FN ;
    - g_engine\[3\].u_engine.u_exact.u_macro fakeram7_128x64 + FIXED ( 125496 34080 ) FN ;
    - g_engine\[3\].u_engine.u_root.u_macro fakeram_256x64 + FIXED ( 125496 55680 ) FN ;
    - g_engine\[4\].u_engine.u_bounded.u_macro fakeram7_128x64 + FIXED ( 191720 12480 ) N ;
    - g_engine\[4\].u_engine.u_exact.u_macro fakeram7_128x64 + FIXED ( 191720 34080 ) N ;
    - g_engine\[4\].u_engine.u_root.u_macro fakeram_256x64 + FIXED ( 191720 55680 ) N ;
END COMPONENTS
PINS 3 ;
    - tx_block_data[0] + NET tx_block_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1452 110118 ) N ;
    - tx_block_data[1] + NET tx_block_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3084 110118 ) N ;
    - rx_amp_data[0] + NET rx_amp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2268 110118 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 1692 1080 ) ( 1692 109080 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
