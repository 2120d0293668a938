# expect: spare_[0-9]+_[0-9]+_xor2_0 is a XOR2x2_ASAP7_75t_R, not a XOR2x1_ASAP7_75t_R
# the first spare XOR sized up
0,/^ *- spare_[0-9]*_[0-9]*_xor2_0 XOR2x1_ASAP7_75t_R /s/XOR2x1_ASAP7_75t_R/XOR2x2_ASAP7_75t_R/
