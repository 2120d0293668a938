# expect: cannot read the inputs: .*floorplan\.def: no SPECIALNETS
# the special nets left out
/^SPECIALNETS/,/^END SPECIALNETS/d
