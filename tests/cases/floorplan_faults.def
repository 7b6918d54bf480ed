VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kamakura_bds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - u_bank_group0.g_way[0].u_bank.u_macro fakeram_256x64 + FIXED ( 40000 60000 ) E ;
    - u_bank_group0.g_way[1].u_bank.u_macro fakeram_256x64 + FIXED ( 100000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
    - slot_start + NET slot_start + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -40 0 ) ( 40 80 ) + PLACED ( 80000 200000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 200000 100000 ) W ;
END PINS
NETS 3 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ;
    - slot_start ( PIN slot_start ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
