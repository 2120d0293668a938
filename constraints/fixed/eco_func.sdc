# ==============================================================================
# eco_func.sdc
# Late change's functional constraints with the reset order fix
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. eco func.sdc]
source [file join [file dirname [file normalize [info script]]] reset_order.sdc]
