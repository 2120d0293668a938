# ==============================================================================
# base_sysref.toml
# Sign-off part of the base revision with the SYSREF modes fix
# ==============================================================================

design  = "design_sysref.json"
include = ["signoff/reset_order.toml"]

# The patched RTL synthesized with the base's settings, against which the
# fixed layout's netlist is compared
[files]
synth = "build/sysref/synth/andernach_tpl.v"
def   = "build/sysref/base/final.def"
gds   = "build/sysref/base/final.gds"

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
# Change against the release 1.4 layout
# ==============================================================================

[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the fix rewires spare cells in metal and via layers alone, so every cell, its place and the fill stay as released"

[[goal]]
figure = "fix_cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"
max    = 0

# ==============================================================================
# Recovery targets
# ==============================================================================

# The base revision's own goals, unchanged by the fix
[[goal]]
figure = "cell_area_um2"
max    = 10870

[[goal]]
figure = "power_mw"
max    = 86.9
