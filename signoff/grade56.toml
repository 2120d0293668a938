# ==============================================================================
# grade56.toml
# Sign-off part of the 56 GS/s speed grade
# ==============================================================================

[files]
synth = "build/grade56/synth/andernach_tpl.v"
def   = "build/grade56/flow/final.def"
gds   = "build/grade56/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade56/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
