# ==============================================================================
# finish.tcl
# Row fill, final database, DEF, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
load_stage 6_route_detail
run_hook finish_start

set block [ord::get_db_block]

# ==============================================================================
# Fill
# ==============================================================================

filler_placement -prefix $fill_prefix $fill_masters
global_connect
check_supplies
check_placement -verbose

# Every row must be covered from end to end by cells, taps and fill, which is
# judged by the summed widths at each row height.
set row_width [dict create]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  dict incr row_width $y [[$row getBBox] dx]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] dx]
}
set gaps 0
dict for {y width} $row_width {
  set covered [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
  if {$covered != $width} {
    puts [format "row at %.3f um: %.3f of %.3f um covered" [dbu_to_microns $y] \
      [dbu_to_microns $covered] [dbu_to_microns $width]]
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps rows are not filled from end to end"
}
puts "7_finish: [dict size $row_width] row heights filled from end to end"
run_hook finish_end

# ==============================================================================
# Results
# ==============================================================================

write_db [file join $flow_dir 7_finish.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] [file join $flow_dir final.v]

report_extracted_timing 7_finish
report_design_area
puts "7_finish: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
