# ==============================================================================
# settings.tcl
# Settings of the late revision, by stage
# ==============================================================================

# ==============================================================================
# Pins
# ==============================================================================

# North pins use the vertical layers, as the south edge does.
set north_pin_layers      {M5 M7}

# ==============================================================================
# Repair
# ==============================================================================

# In ps. The setup margin is the base layout's. At a hold margin of 0 the
# repair still pads ends that meet hold narrowly, so the margin lies just
# under 0 and only a real miss is repaired.
set eco_setup_margin      15
set eco_hold_margin       -1

# Cells that the change may add or move in all
set eco_cell_budget       1500
