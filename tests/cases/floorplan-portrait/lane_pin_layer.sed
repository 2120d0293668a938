# Pin lane_data[10] moved to M4, which the north edge does not take
# expect: FAIL pins
# fault: lane_data[10] is on M4, the north edge takes M5 and M7
/^    - lane_data\[10\] /,/;$/s/+ LAYER M[57] /+ LAYER M4 /
