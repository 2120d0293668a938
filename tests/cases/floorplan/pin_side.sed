# Pin slice_data[5] moved from the west edge to the east edge
# expect: FAIL pins
/^    - slice_data\[5\] /,/;$/s/+ FIXED ( [0-9]* /+ FIXED ( 219000 /
