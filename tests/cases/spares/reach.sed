# expect: cells beyond [0-9.]+ um of a spare buf
# the spare buffers of the east column moved to the middle of the core
/^ *- spare_222_[0-9]*_buf_0 /s/FIXED ( [0-9]* /FIXED ( 110000 /
