# ==============================================================================
# andernach_tpl_grade56.toml
# Sign-off configuration of the 56 GS/s speed grade
# ==============================================================================

# The grade reads its own limits and never the base's, whose clk entry would
# bind first. Layout files and modes are in signoff/grade56.toml.
include = ["signoff/andernach_tpl_grade56.limits.toml", "signoff/shared.toml", "signoff/grade56.toml",
           "signoff/reset_order.toml"]
name    = "andernach_tpl_grade56"
design  = "design_grade56.json"
