# The first placed inverter moved just east of the slice 0 SRAM, inside its halo
# expect: FAIL keepouts
# fault: lies within 0.54 um of an SRAM
0,/INVx1_ASAP7_75t_R + PLACED/{/INVx1_ASAP7_75t_R + PLACED/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 9494 14040 )/}
