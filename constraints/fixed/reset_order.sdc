# ==============================================================================
# reset_order.sdc
# Host reset into the packet engine's reset synchronizer
# ==============================================================================

# The packet engine takes its reset from the cfg_clk side's, so that it
# follows the ports. One clk period bounds the crossing, so that the engine
# leaves reset within three clk edges of the host side, inside one cfg_clk
# period.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_rst_sync_cfg.u_second] -to [get_cells u_rst_sync_cfg_main.u_first]
# The synchronizer's first stage may go metastable, so no hold check applies.
set_false_path -hold -from [get_cells u_rst_sync_cfg.u_second] -to [get_cells u_rst_sync_cfg_main.u_first]
