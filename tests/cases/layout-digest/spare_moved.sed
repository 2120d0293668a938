# expect: placement spare cells: master TIELOx1_ASAP7_75t_R differs
# a spare tie cell moved east by one site
/^ *- spare_030_002_tielo_0 /s/( 30402 1620 )/( 30456 1620 )/
