# ==============================================================================
# view_bounds.tcl
# Crossing bounds that a timing view needs from the top level
# ==============================================================================

# Response FIFO words into cfg_out_data. The timing view leaves out the
# block's path exceptions, so these paths stand in it as a clk arc into a
# cfg_clk port. They are bounded as in the block, to one cfg_clk period with
# no hold check.
set cfg_period [get_property [get_clocks cfg_clk] period]
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks clk] -to [get_ports cfg_out_data*]
set_false_path -hold -from [get_clocks clk] -to [get_ports cfg_out_data*]
