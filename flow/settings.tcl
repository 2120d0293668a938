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

# The SRAM pins' layer, and the gap between stacked SRAMs, which is the
# wide-metal spacing of their obstructions
set sram_pin_layer        M4
set sram_row_spacing      0.072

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
# Spare cells
# ==============================================================================

# Groups of spare cells for a later metal-only fix, on grids of equal steps of
# at least spare_pitch over the standard-cell area, with a column on each slice
# channel's centre line. Each kind is listed with its master and its count in
# a group. The logic spares are x1 and the buffer x4: at the library's
# smallest drives a spare driving 20 um of wire would miss setup and slew at
# the slow corner. The reach is the farthest a function cell may lie from a
# spare of each kind: half a step each way of the coarsest grid (22.4 um)
# and the group's own spread.
set spare_prefix          spare_
set spare_pitch           20.0
set spare_kinds           {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 2 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 xor2 XOR2x1_ASAP7_75t_R 1 buf BUFx4_ASAP7_75t_R 1 dff SDFHx1_ASAP7_75t_R 1}
set spare_tie_low         TIELOx1_ASAP7_75t_R
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_clock_gate      ICGx1_ASAP7_75t_R
set spare_groups_per_gate 8
set spare_config_groups   2
set spare_config_modules  {u_cmd_fifo u_rsp_fifo}
set spare_reach           24.5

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
# Clock tree
# ==============================================================================

# On placement estimates an LVT tree reached its first registers at 300 ps at
# the slow corner, too near the 350 ps limit, so the tree is built of SLVT
# buffers, which add under 1% to the SLVT share. The skew aim leaves half the
# specification's 80 ps for routing and the ports, and the slew aim at the
# slow corner holds clock pins near 45 ps at typical.
set clock_buffers         {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer     BUFx24_ASAP7_75t_SL
set sram_clock_buffer     BUFx16f_ASAP7_75t_SL
set clock_max_skew        30
set clock_max_sink_slew   55
set clock_estimate_layer  M5
set clock_trunk_layers    {M6 M7}

# ==============================================================================
# Timing repair
# ==============================================================================

# In ps. Hold is repaired once on the global route, to the requirement alone,
# and to the margin on the extracted wires after detailed routing, which read
# within 1 ps of sign-off. The estimate put some scan hops 8 ps above their
# extracted slack, so its margin could not stand for the routed one, and on
# most ends it only padded what the extracted wires did not need. With the
# clock tree stage repairing to 12 ps as well, the two estimates took 5,350
# cells and the routed repair 13; with one repair on the global route to 0 ps
# it took 3,669 and the routed repair 57 (runs/holdcells_2.rst).
set setup_margin          15
set hold_margin           12
set hold_margin_route     0
set static_test_ports     {scan_en test_mode}

# Hold into the SRAMs needs about 50 ps on each of their 1,680 inputs. The
# kit's delay cells, which the list above bars with every other xp cell, give
# it with about a third of the buffers, so hold repair alone may use them.
set hold_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ==============================================================================
# Routing
# ==============================================================================

# M1 holds the cells' pins and rails, so signal routes start on M2.
set signal_layers         {M2 M7}
set signal_layer_limit    {M1 M7}
set route_check_layers    {M4 M5 M6 M7}
set route_use_max         0.80

# The global route of the layout keeps a fifth of every layer for the detailed
# router. M6 is the only horizontal layer over the SRAM field, and a fifth
# held back there left 20 gcell edges over the reserve along the south edge of
# the last SRAM column, so M6 keeps a tenth. The route hands over only when
# every gcell edge has a free track and setup is within 2% of the period.
set route_adjustment      0.20
set route_adjustment_m6   0.10
set route_setup_floor     -19.0

# The routed layout hands over only with the hold margin less the 1 ps by
# which its extraction may read above sign-off.
set route_hold_floor      11.0

# ==============================================================================
# Finish
# ==============================================================================

# Each threshold voltage has its own implant, so each gets its own fill.
set fill_masters          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fill_prefix           FILLER_
