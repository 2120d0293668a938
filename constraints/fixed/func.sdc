# ==============================================================================
# func.sdc
# Functional mode constraints with the reset order fix
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. func.sdc]
source [file join [file dirname [file normalize [info script]]] reset_order.sdc]
