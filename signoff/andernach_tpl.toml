# ==============================================================================
# andernach_tpl.toml
# Sign-off configuration of the Andernach-TPL block
# ==============================================================================

# The revision's own part holds its design, layout files, modes and targets:
# signoff/base.toml, signoff/eco.toml for the late change (-D revision=eco),
# and base_sysref.toml and eco_sysref.toml for the two with the SYSREF modes
# fix. signoff/shared.toml holds what the speed grade shares with them all.
include = ["signoff/andernach_tpl.limits.toml", "signoff/shared.toml", "signoff/$revision.toml"]
name    = "andernach_tpl-$revision"

[vars]
revision = "base"
