# ==============================================================================
# route_detail_end.tcl
# laypnr hold repair on the extracted wires
# ==============================================================================

# Hold is repaired at global route on estimated wires, where the launch
# branches of the clock tree read up to 12 ps later than once extracted. Scan
# hops that the estimate put at 17 ps then came out at 9. The repair here
# extracts, mends every end under the margin, routes the new cells and
# extracts again. Without -hold_missed_only it also pads ends that already
# meet the margin, which in a trial took 1,060 buffers where 13 served.
set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_trunk_layers -]
unset_dont_use $::hold_cells
repair_routed_timing -hold_margin $::hold_margin -skip_design \
  -extract_args [list -ext_model_file [file join [flow_input FLOW_PLATFORM] rcx_patterns.rules] -exact] \
  -hold_args [list -hold_missed_only] \
  -route_args [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
set_dont_use $::hold_cells

# Violations left by the repair's routing
tee -variable hook_log [list detailed_route -check_only \
  -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
set hook_violations -1
foreach line [split $hook_log "\n"] {
  if {[regexp $::message(drc_count) $line -> count]} {
    set hook_violations $count
  }
}
if {$hook_violations != 0} {
  error "the routed hold repair left $hook_violations router violations"
}
puts "6_route_detail: hold repaired on extracted wires, 0 router violations"
