# expect: spare_109_011_dff_0 CLK comes from port clk, not from a spare icg GCLK
# a spare flop clocked straight from clk, past its clock gate
s/ ( spare_109_011_dff_0 CLK )//
s/^\( *- clk ( PIN clk )\)/\1 ( spare_109_011_dff_0 CLK )/
