# expect: floorplan pins: lane_data\[3\] differs
# lane_data[3] moved north by one M4 track
s/+ FIXED ( 48558 3660 ) N ;/+ FIXED ( 48558 3708 ) N ;/
