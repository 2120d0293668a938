# ==============================================================================
# settings.tcl
# Layout settings of the block, by stage
# ==============================================================================

# ==============================================================================
# Design
# ==============================================================================

set design_top            andernach_tpl
set site_name             asap7sc7p5t
set sram_master           fakeregfile_64x64
set sync_flop_pattern     DFFASRHQNx1_ASAP7_75t_*
set tap_master            TAPCELL_ASAP7_75t_R
set port_buffer_master    BUFx2_ASAP7_75t_R

# Repairs may use LVT and RVT. SLVT stays with synthesis, whose share the
# specification bounds, and new flops and clock gates come only from the netlist.
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* SDF* ICG* DHL* DLL*}

# ==============================================================================
# Floorplan
# ==============================================================================

set core_utilization      0.45
set core_aspect           1.6
set core_margin           1.08

# SRAM field, west to east: column 0 faces east, then pairs back to back
set sram_rows             4
set sram_columns          6
set sram_orientations     {MY R0 MY R0 MY R0}
set channel_after_column  {1 0 1 0 1 0}
set channel_width         15.30
set channel_min_width     15.0
set macro_halo            0.54
set row_min_width         14.0
set tap_band_min_height   14.0
set tap_distance          20.0

# ==============================================================================
# Pins
# ==============================================================================

set pin_layers_side       {M4 M6}
set pin_layers_south      {M5 M7}
set clock_pin_offset      1.0
set reset_pin_offset      3.0
set south_pin_margin      3.0

# ==============================================================================
# Power grid
# ==============================================================================

set rail_width            0.018
set strap_layer           M9
set strap_width           0.80
set strap_spacing         1.20
set strap_pitch_logic     12.00
set channel_strap_pairs   2
set rail_via_columns      2
set sram_via_columns      4
set supply_cut_pitch      0.114
set supply_pin_layer      M9

# M8 stays free of straps. It runs along the M1 and M2 rails and the SRAMs' M4
# supply pins, so a strap there would shadow the stacked vias to every rail and
# pin beneath it along its whole length.

# M8 and M9 carry no resistance in the kit's wire models, so the values of the
# extraction rules stand in wherever a step reads them.
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# ==============================================================================
# Scan
# ==============================================================================

set scan_clock_main       clk
set scan_chains_main      16
set scan_clock_config     cfg_clk
set scan_chains_config    1
set scan_chain_columns    4
set scan_band_rows        8

# ==============================================================================
# Placement
# ==============================================================================

# At 0.6 the crossbar heaped into a block of its own, and the global route
# overflowed on M6 over the SRAM columns. At 0.45 it spreads over its band.
set place_density         0.45
set lane_band_width       25.0
set lane_band_density     0.50
set lane_buffer_reach     215.0

# ==============================================================================
# Routing
# ==============================================================================

# M1 holds the cells' pins and rails, so signal routes start on M2.
set signal_layers         {M2 M7}
set signal_layer_limit    {M1 M7}
set route_check_layers    {M4 M5 M6 M7}
set route_use_max         0.80
