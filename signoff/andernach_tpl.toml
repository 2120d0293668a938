# ==============================================================================
# andernach_tpl.toml
# Sign-off configuration of the Andernach-TPL block
# ==============================================================================

# The revision's own part holds its layout files, modes and targets:
# signoff/base.toml, or signoff/eco.toml for the late change (-D revision=eco).
# signoff/shared.toml holds what the speed grade shares with both.
include = ["signoff/andernach_tpl.limits.toml", "signoff/shared.toml", "signoff/$revision.toml"]
name    = "andernach_tpl-$revision"
design  = "design.json"

[vars]
revision = "base"
