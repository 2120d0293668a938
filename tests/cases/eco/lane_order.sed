# expect: lane_data[5] at x
/- lane_data\[5\] + NET/,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 232904 /
