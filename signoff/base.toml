# ==============================================================================
# base.toml
# Sign-off part of the base revision
# ==============================================================================

design = "design.json"

[files]
synth = "build/synth/andernach_tpl.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Recovery targets
# ==============================================================================

# Cell area and power below release 1.0's base figures (10,870.2 um2 and
# 86.91 mW), with the same workload
[[goal]]
figure = "cell_area_um2"
max    = 10870

[[goal]]
figure = "power_mw"
max    = 86.9
