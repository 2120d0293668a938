# ==============================================================================
# off_edge.def
# Signal pin placed inside the die, on no edge
# ==============================================================================

# expect: ^pin-order: FAIL pin lane_valid\[0\] .* lies off every edge

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andernach_tpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234144 147150 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 2064 35 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 200000 13072 ) N ;
    - slice_data[0] + NET slice_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1164 ) N ;
END PINS
END DESIGN
