# ==============================================================================
# route_estimate.tcl
# Trial global route and track use by layer and region
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock milliseconds]
load_stage 3_place
run_hook route_estimate_start

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# No capacity is held back, so that an overflow means a gcell edge without a
# free track. The margin for the late change lies in the use limit instead.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0
tee -variable route_log {global_route -allow_congestion -congestion_iterations 100 -verbose}

set track_stage 4_route_estimate
source [file join [file dirname [info script]] track_use.tcl]
puts "route_estimate: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
run_hook route_estimate_end

if {[llength $track_faults] > 0} {
  error "track use above [expr {100 * $route_use_max}]%: [join $track_faults {, }]"
}
if {$overflow > 0} {
  error "the global route overflows on $overflow gcell edges"
}
