# ==============================================================================
# eco_ports.toml
# Port budgets of the late change
# ==============================================================================

# Slice inputs, for the slice drivers farther away
[[timing.port]]
name      = "slice_*"
modes     = ["func_eco"]
input_pct = [0, 50]

# Lane outputs, for the SerDes on the north side
[[timing.port]]
name       = "lane_*"
modes      = ["func_eco"]
output_pct = [0, 48]

# ==============================================================================
# Faults
# ==============================================================================

# The base budgets back in the late SDC fall short of the two entries above.
[[fault]]
patch = "tests/cases/faults/eco_base_budgets.patch"
fails = "sdc"
