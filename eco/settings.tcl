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

# In ps. The setup margin is the base layout's. Hold is repaired to the
# requirement, and only at the ends that miss it (tools/hooks), because the
# lane wires only add delay.
set eco_setup_margin      15
set eco_hold_margin       0

# The routed change hands over only with hold met on its extracted wires,
# less the 1 ps by which that extraction may read above sign-off.
set eco_route_hold_floor  1.0

# Cells that the change may add or move in all
set eco_cell_budget       1500
