# expect: floorplan die area: outline differs
# the die one row taller
s/^DIEAREA ( 0 0 ) ( 48600 16200 ) ;/DIEAREA ( 0 0 ) ( 48600 16470 ) ;/
