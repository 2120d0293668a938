# expect: master INVx1_ASAP7_75t_R: its 3 components differ
# two inverters that trade places, so that every count stays the same
/^ *- _058715_ /s/( 126900 23220 ) FN/( 147960 114480 ) N/
/^ *- _058716_ /s/( 147960 114480 ) N/( 126900 23220 ) FN/
