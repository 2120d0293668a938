# expect: spare_109_032_nand2_0 input B is on net spare_132_053_hi, a tie of spare_132_053, not of spare_109_032
# a patch NAND's input moved to the tie-high net of another group
s/ ( spare_109_032_nand2_0 B )//
s/^\( *- spare_132_053_hi \)/\1( spare_109_032_nand2_0 B ) /
