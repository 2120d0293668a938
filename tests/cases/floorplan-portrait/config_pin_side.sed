# Pin cfg_in_valid moved from the west edge to the south edge
# expect: FAIL pins
# fault: cfg_in_valid is not on the west edge
/^    - cfg_in_valid /,/;$/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 140000 42 )/
