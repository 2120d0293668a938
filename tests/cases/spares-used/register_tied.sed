# expect: spare_109_032_dff_0 D is on tie net spare_109_032_lo, so the patch register holds a constant
# the patch register's D put back on the tie-low net
s/ ( spare_109_032_dff_0 D )//
s/^\( *- spare_109_032_lo \)/\1( spare_109_032_dff_0 D ) /
