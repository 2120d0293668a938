# Pin slice_data[5] moved from the south edge to the west edge
# expect: FAIL pins
# fault: slice_data[5] is not on the south edge
/^    - slice_data\[5\] /,/;$/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 35 150000 )/
