# expect: spare_109_032_dff_0 QN drives nothing but its scan chain
# the patch register's output taken off the patch, leaving only the chain
s/ ( spare_109_032_inv_0 A )//
