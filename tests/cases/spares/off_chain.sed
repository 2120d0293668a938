# expect: spare_[0-9]+_[0-9]+_dff_0 is off chain [0-9]+: SI is unconnected
# the first spare flop's scan input taken off its chain
0,/ ( spare_[0-9]*_[0-9]*_dff_0 SI )/s/ ( spare_[0-9]*_[0-9]*_dff_0 SI )//
