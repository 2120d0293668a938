# ==============================================================================
# portrait.toml
# Sign-off part of the portrait derivative
# ==============================================================================

# The layout is made from the RTL with the SYSREF modes fix and gets the
# reset order fix in metal, so its netlist is compared with the RTL with
# every fix, synthesized with the base's settings.
[files]
synth = "build/sysref/synth/andernach_tpl.v"
def   = "build/portrait/flow/final.def"
gds   = "build/portrait/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fixed/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Change against the finished layout
# ==============================================================================

[frozen]
start  = "build/portrait/flow/final_start.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the reset order fix rewires cells in metal and via layers alone, so every cell, its place and the fill stay as finished"

[[goal]]
figure = "fix_cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 0
