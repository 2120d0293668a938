# ==============================================================================
# grade56.tcl
# Layout settings of the 56 GS/s speed grade
# ==============================================================================

# The base's flow/settings.tcl is read first. The values here replace its own.

# ==============================================================================
# Floorplan
# ==============================================================================

# The base revision's core, so that the grade's outline, SRAM field and pins
# are the base's
set core_size             {231.984 144.990}
