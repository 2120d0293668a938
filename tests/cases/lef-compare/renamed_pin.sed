# lane_data[0] renamed
s/lane_data\[0\]/lane_data[1]/g
# expect: pin lane_data\[0\] missing
