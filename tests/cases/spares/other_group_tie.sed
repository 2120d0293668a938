# expect: spare_132_053_nand2_0 input A is on net spare_132_074_lo, not on a tie of spare_132_053
# a spare NAND's input moved to the tie-low net of the group above
s/ ( spare_132_053_nand2_0 A )//
s/^\( *- spare_132_074_lo \)/\1( spare_132_053_nand2_0 A ) /
