# expect: cannot read the inputs: .*floorplan\.def:[0-9]+: unread wiring: \)
# a stray parenthesis in a VSS strap
s/STRIPE ( 44740 1071 ) ( 44740 15110 )/STRIPE ( 44740 1071 ) ( 44740 15110 ) )/
