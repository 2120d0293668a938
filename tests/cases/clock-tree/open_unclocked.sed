# the opened gate's clock input taken off the clock tree
s/ ( spare_109_032_icg_0 CLK )//
