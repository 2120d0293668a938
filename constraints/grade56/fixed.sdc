# ==============================================================================
# fixed.sdc
# 56 GS/s grade constraints with the reset order fix
# ==============================================================================

set clk_period 857.14

source [file join [file dirname [file normalize [info script]]] .. fixed func.sdc]
