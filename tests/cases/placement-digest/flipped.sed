# expect: master SDFHx1_ASAP7_75t_R: its 3 components differ
# a register flipped in place
/( 52596 2970 ) FS ;/s/ FS ;/ N ;/
