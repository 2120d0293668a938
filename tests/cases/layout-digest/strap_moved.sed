# expect: floorplan special nets: VDD M9 differs
# a VDD strap moved east by one M9 track
s/STRIPE ( 38740 1071 ) ( 38740 15110 )/STRIPE ( 38820 1071 ) ( 38820 15110 )/
