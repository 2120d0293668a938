# expect: spare_[0-9]+_[0-9]+_nand2_0 input A is unconnected
# the first spare NAND's input A taken off its tie net
0,/ ( spare_[0-9]*_[0-9]*_nand2_0 A )/s/ ( spare_[0-9]*_[0-9]*_nand2_0 A )//
