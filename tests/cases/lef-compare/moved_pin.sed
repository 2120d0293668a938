# lane_data[0] moved one track north
s/RECT 233.760 12.468 234.144 12.492/RECT 233.760 12.612 234.144 12.636/
# expect: pin lane_data\[0\]: M6 .* missing
