VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_banned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - kept_buffer sky130_fd_sc_hd__clkbuf_2 + PLACED ( 2760 2720 ) N ;
    - banned_mux sky130_fd_sc_hd__mux4_1 + PLACED ( 5520 2720 ) N ;
    - banned_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 2760 8160 ) N ;
END COMPONENTS
END DESIGN
