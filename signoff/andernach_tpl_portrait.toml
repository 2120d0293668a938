# ==============================================================================
# andernach_tpl_portrait.toml
# Sign-off configuration of the portrait derivative
# ==============================================================================

# The derivative reads its own limits and never the base's, whose outline
# goals differ. Layout files and modes are in signoff/portrait.toml.
include = ["signoff/andernach_tpl_portrait.limits.toml", "signoff/shared.toml", "signoff/portrait.toml",
           "signoff/reset_order.toml"]
name    = "andernach_tpl_portrait"
design  = "design_sysref.json"
