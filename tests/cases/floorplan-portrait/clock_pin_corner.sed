# Pin clk moved east along the south edge, away from the southwest corner
# expect: FAIL pins
# fault: clk is not the westmost pin of the south edge
/^    - clk /,/;$/s/+ FIXED ( [0-9]* /+ FIXED ( 70000 /
