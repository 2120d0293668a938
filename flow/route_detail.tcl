# ==============================================================================
# route_detail.tcl
# Detailed route, antenna check and timing on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
load_stage 5_route_global
free_test_ports
run_hook route_detail_start

# ==============================================================================
# Detailed route
# ==============================================================================

set violations_report [file join $flow_dir reports 6_route_detail.drc.rpt]
file delete $violations_report
tee -variable route_log [list detailed_route -output_drc $violations_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1]

set violations -1
foreach line [split $route_log "\n"] {
  if {[regexp $::message(drc_count) $line -> count]} {
    set violations $count
  }
}
if {$violations < 0} {
  error "the router's log gives no count of violations"
}
puts "6_route_detail: $violations router violations, report $violations_report"

# ==============================================================================
# Antennas
# ==============================================================================

set antenna_report [file join $flow_dir reports 6_route_detail.antenna.rpt]
tee -variable antenna_log [list check_antennas -report_file $antenna_report]
set antenna_nets -1
foreach line [split $antenna_log "\n"] {
  if {[regexp $::message(antenna_count) $line -> count]} {
    set antenna_nets $count
  }
}
if {$antenna_nets < 0} {
  error "check_antennas gave no count of violating nets"
}
puts "6_route_detail: $antenna_nets nets break an antenna rule"
run_hook route_detail_end

# ==============================================================================
# Results
# ==============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_route_detail

report_extracted_timing 6_route_detail

# Hold is repaired on the global route to the requirement alone, so the
# routed repair is what holds the margin. An end that it missed stops the
# layout here.
set hold [worst_slack -min -corner ff]
if {$hold < $route_hold_floor} {
  error [format "hold slack %.1f ps at ff is below %.1f ps on the extracted wires" $hold $route_hold_floor]
}
puts "6_route_detail: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
