# expect: floorplan pins: scan_out\[0\] is in the layout but not in the digest
# a pin added, with the section's count raised to match
/^END PINS/i\
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL\
      + PORT\
        + LAYER M5 ( -12 -42 ) ( 12 42 )\
        + FIXED ( 31980 42 ) N ;
s/^PINS 8 ;/PINS 9 ;/
