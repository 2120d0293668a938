# ==============================================================================
# no_pins.def
# DEF without a PINS section
# ==============================================================================

# expect: ^pin-order: FAIL .*no PINS section

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andernach_tpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234144 147150 ) ;
COMPONENTS 1 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
