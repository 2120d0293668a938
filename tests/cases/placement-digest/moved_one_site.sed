# expect: master INVx1_ASAP7_75t_R: its 3 components differ
# a spare inverter moved east by one site
/^ *- spare_109_032_inv_0 /s/( 108756 /( 108810 /
