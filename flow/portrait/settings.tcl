# ==============================================================================
# settings.tcl
# Layout settings of the portrait derivative
# ==============================================================================

# The base's flow/settings.tcl is read first. The values here replace its own.

# ==============================================================================
# Floorplan
# ==============================================================================

# Width over height of the core, 1 to 1.6
set core_aspect           0.625

# SRAM field along the south edge, west to east: column 0 faces east, then
# pairs back to back, four channels of six slices
set sram_rows             3
set sram_columns          8
set sram_orientations     {MY R0 MY R0 MY R0 MY R0}
set channel_after_column  {1 0 1 0 1 0 1 0}

# ==============================================================================
# Pins
# ==============================================================================

set pin_layers_side       {M4 M6}
set pin_layers_south      {M5 M7}
set pin_layers_north      {M5 M7}
set west_pin_margin       3.0
set west_pin_span         60.0

# ==============================================================================
# Placement
# ==============================================================================

# The lane band runs along the north edge, under the lane pins.
set lane_band_width       25.0

# ==============================================================================
# Power grid
# ==============================================================================

# One pair over every SRAM column, one in every channel, and pairs at
# strap_pitch_logic east of the field. The straps run the core's height.
set channel_strap_pairs   1
