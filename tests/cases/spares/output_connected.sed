# expect: spare_132_053_nand2_0 output Y is connected to net _000002_
# a spare NAND's output put onto a function net
s/^\( *- _000002_ \)/\1( spare_132_053_nand2_0 Y ) /
