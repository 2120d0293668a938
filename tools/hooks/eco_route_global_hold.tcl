# ==============================================================================
# eco_route_global_hold.tcl
# laypnr options of the late change's hold repair
# ==============================================================================

# Without -hold_missed_only a margin of 0 also pads ends that meet hold
# narrowly, which the lane wires do not call for.
set ::hold_repair_args [list -hold_missed_only]
