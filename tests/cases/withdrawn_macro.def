VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
COMPONENTS 2 ;
    - u_msg_ram\[0\].u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 600000 20000 ) N ;
END COMPONENTS
END DESIGN
