# clk given as an output
/PIN clk/,/END clk/s/DIRECTION INPUT/DIRECTION OUTPUT/
# expect: pin clk: direction INPUT against OUTPUT
