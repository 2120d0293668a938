# ==============================================================================
# eco.toml
# Sign-off part of the late revision
# ==============================================================================

design = "design.json"

# The late change's port budgets, which the late change with the SYSREF modes
# fix shares
include = ["signoff/eco_ports.toml"]

[files]
synth = "build/synth/andernach_tpl.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# The functional mode has a name of its own, so that the locked base budgets
# on the slice and lane ports, which stop at the mode func, leave these ports
# to the two entries below.
[[mode]]
name = "func_eco"
sdc  = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Change against the base layout
# ==============================================================================

# The lane pins move, their wires are routed again and a few buffers may be
# added, so pin shapes, pin order and the netlist are left out.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "outline"]
reason = "the late change moves the lane pins to the north edge and leaves the clock tree, every register and every placed cell where they are"

# At most 1,500 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 1500

# Cell area and power below release 1.0's late figures (10,870.2 um2 and
# 88.47 mW), with the same workload
[[goal]]
figure = "cell_area_um2"
max    = 10870

[[goal]]
figure = "power_mw"
max    = 88.4
