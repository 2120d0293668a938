# ==============================================================================
# route_detail.tcl
# Detailed route, fill and results of the late revision
# ==============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
load_stage eco_route_global
free_test_ports

set block [ord::get_db_block]

# ==============================================================================
# Detailed route
# ==============================================================================

# The router starts from the wires left in place and wires the nets whose
# routes were taken away. It may rip up neighbours to clear its own markers.
set violations_report [file join $flow_dir reports eco_route_detail.drc.rpt]
file delete $violations_report
tee -variable route_log [list detailed_route -output_drc $violations_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1]

set violations -1
foreach line [split $route_log "\n"] {
  if {[regexp -nocase {number of violations\s*[=:]\s*(\d+)} $line -> count]} {
    set violations $count
  }
}
if {$violations < 0} {
  error "the router's log gives no count of violations"
}
puts "eco_route_detail: $violations router violations, report $violations_report"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  puts [join [lrange $unrouted 0 19] "\n"]
  error "[llength $unrouted] nets have no wires"
}

# ==============================================================================
# Antennas
# ==============================================================================

set antenna_report [file join $flow_dir reports eco_route_detail.antenna.rpt]
tee -variable antenna_log [list check_antennas -report_file $antenna_report]
set antenna_nets -1
foreach line [split $antenna_log "\n"] {
  if {[regexp {Found (\d+) net violations} $line -> count]} {
    set antenna_nets $count
  }
}
if {$antenna_nets < 0} {
  error "check_antennas gave no count of violating nets"
}
puts "eco_route_detail: $antenna_nets nets break an antenna rule"

# ==============================================================================
# Fill
# ==============================================================================

filler_placement -prefix $fill_prefix $fill_masters
global_connect
check_supplies
check_placement -verbose
check_macros

# ==============================================================================
# Results
# ==============================================================================

write_db [file join $flow_dir eco_final.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $flow_dir final.v]

report_extracted_timing eco_final
report_ports eco_final
if {$violations > 0} {
  error "$violations router violations remain"
}

# No hold repair follows on the extracted wires, so a miss stops the change here.
set hold [worst_slack -min -corner ff]
if {$hold < $eco_route_hold_floor} {
  error [format "hold slack %.1f ps at ff is below %.1f ps on the extracted wires" $hold $eco_route_hold_floor]
}
puts "eco_route_detail: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
