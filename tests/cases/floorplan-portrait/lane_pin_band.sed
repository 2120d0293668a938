# Pin lane_data[50] of lane 1 moved east into the band of lane 2
# expect: FAIL pins
# fault: lane_data[50] is outside the band of lane 1
/^    - lane_data\[50\] /,/;$/s/+ FIXED ( [0-9]* /+ FIXED ( 30000 /
