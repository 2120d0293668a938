# The first scan flop moved onto the SRAM of slice 0
# expect: FAIL keepouts
0,/SDFHx[123]_ASAP7_75t_[A-Z]* + PLACED/{/SDFHx[123]_ASAP7_75t_[A-Z]* + PLACED/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 5000 5000 )/}
