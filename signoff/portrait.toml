# ==============================================================================
# portrait.toml
# Sign-off part of the portrait derivative
# ==============================================================================

# The patched RTL of the SYSREF modes fix, synthesized with the base's
# settings, in the portrait outline
[files]
synth = "build/portrait/synth/andernach_tpl.v"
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
