# ==============================================================================
# base.toml
# Sign-off part of the base revision
# ==============================================================================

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
