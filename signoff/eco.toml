# ==============================================================================
# eco.toml
# Sign-off part of the late revision
# ==============================================================================

[files]
synth = "build/synth/andernach_tpl.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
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

# ==============================================================================
# Port budgets
# ==============================================================================

# Slice inputs, for the slice drivers farther away
[[timing.port]]
name      = "slice_*"
modes     = ["func"]
input_pct = [0, 50]

# Lane outputs, for the SerDes on the north side
[[timing.port]]
name       = "lane_*"
modes      = ["func"]
output_pct = [0, 48]

# ==============================================================================
# Faults
# ==============================================================================

# Both budgets above should bind, so that the base figures back in the late
# SDC fail the sdc check. Sign-off binds the locked base entries on the same
# ports instead, in whatever order the parts are included, so this fault is
# not caught. It stays, listed in signoff/pending, and make port-budgets holds
# the late budgets.
[[fault]]
patch = "tests/cases/faults/eco_base_budgets.patch"
fails = "sdc"
