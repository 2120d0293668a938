# expect: lane_valid[11] is on M4
/- lane_valid\[11\] + NET/,/LAYER/ s/LAYER M5/LAYER M4/
