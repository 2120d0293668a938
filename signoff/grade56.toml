# ==============================================================================
# grade56.toml
# Sign-off part of the 56 GS/s speed grade
# ==============================================================================

# The layout is made from the frozen RTL and gets the reset order fix in
# metal, so its netlist is compared with the RTL with that fix, synthesized
# with the grade's settings.
[files]
synth = "build/grade56/synth_fixed/andernach_tpl.v"
def   = "build/grade56/flow/final.def"
gds   = "build/grade56/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade56/fixed.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Change against the finished layout
# ==============================================================================

[frozen]
start  = "build/grade56/flow/final_start.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the reset order fix rewires cells in metal and via layers alone, so every cell, its place and the fill stay as finished"

[[goal]]
figure = "fix_cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 0
