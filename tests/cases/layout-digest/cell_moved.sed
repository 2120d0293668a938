# expect: placement cells: master NAND2x1_ASAP7_75t_R differs \(2 cells\)
# a placed NAND moved east by one site
/^ *- _000103_ /s/( 27162 1620 )/( 27216 1620 )/
