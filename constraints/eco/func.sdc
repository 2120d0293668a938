# ==============================================================================
# func.sdc
# Functional mode constraints of the late revision
# ==============================================================================

# The base constraints are read first, and the two budgets below replace their
# -max delays on the same clock edge.
source [file join [file dirname [file normalize [info script]]] .. func.sdc]

# ==============================================================================
# clk interfaces
# ==============================================================================

# Slices. The slice drivers sit farther from the block once the SerDes moves
# north, so the outside share grows from 42% to 50% of the period.
set_input_delay  {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports slice_data*]

# Lanes. The lane wires outside the block run to the SerDes on the north side,
# so the outside share grows from 40% to 48% of the period.
set_output_delay {*}$clk_edge -max [expr {0.48 * $clk_period}] [get_ports lane_*]
