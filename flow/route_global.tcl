# ==============================================================================
# route_global.tcl
# Global route, repair on its wires and the hand-over check
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
load_stage 4_cts
free_test_ports
check_constraints 5_route_global
run_hook route_global_start

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ==============================================================================
# Global route
# ==============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6
tee -variable route_log {global_route -allow_congestion -congestion_iterations 100 -verbose}

# ==============================================================================
# Repair on the global route
# ==============================================================================

estimate_parasitics -global_routing
report_stage 5_route_global_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_route
detailed_placement
global_route -end_incremental

global_connect
check_supplies
check_placement -verbose
check_macros

# ==============================================================================
# Results
# ==============================================================================

# The route is made afresh after repair, so that its table counts every net.
tee -variable route_log {global_route -allow_congestion -congestion_iterations 100 -verbose}
estimate_parasitics -global_routing
report_stage 5_route_global
report_clock_tree 5_route_global

set track_stage 5_route_global
source [file join [file dirname [info script]] track_use.tcl]
run_hook route_global_end

# Overflow counts against the capacity left after the reserve. The router
# says whether those edges still have free tracks, and only edges without one
# stop the hand-over.
set full_edges -1
foreach line [split $route_log "\n"] {
  if {[regexp $::message(free_tracks) $line]} {
    set full_edges 0
  }
}
if {$overflow == 0} {
  set full_edges 0
}
if {$full_edges < 0} {
  set full_edges $overflow
}
puts "route: $overflow gcell edges over the reserve, $full_edges without a free track"

set setup [worst_slack -max]
set faults {}
if {$full_edges > 0} {
  lappend faults "the global route overflows on $full_edges gcell edges without a free track"
}
if {$setup < $route_setup_floor} {
  lappend faults [format "setup slack %.1f ps is below %.1f ps" $setup $route_setup_floor]
}
if {[llength $track_faults] > 0} {
  lappend faults "track use above [expr {100 * $route_use_max}]%: [join $track_faults {, }]"
}
puts "5_route_global: [expr {([clock milliseconds] - $stage_start) / 1000}] s"

# A route that is not fit for detailed routing is kept under another name, so
# that the next stage cannot start from it.
if {[llength $faults] > 0} {
  save_stage 5_route_global_rejected
  error [join $faults "; "]
}
save_stage 5_route_global
