# ==============================================================================
# func.sdc
# Functional mode constraints of the 56 GS/s speed grade
# ==============================================================================

# Every budget of the base constraints is a share of the clk period, so the
# grade sets its period and reads them.
set clk_period 857.14

source [file join [file dirname [file normalize [info script]]] .. func.sdc]
