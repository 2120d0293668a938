# expect: register or clock cell u_lane_packer.frame_count_q\[2\]$_DFFE_PP_ changed
/- u_lane_packer.frame_count_q\\\[2\\\]\$_DFFE_PP_ / s/PLACED ( /PLACED ( 1/
