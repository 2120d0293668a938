# ==============================================================================
# place_detail.tcl
# Repair, legal placement and timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_start [clock milliseconds]
load_stage 2_place_global
check_constraints 3_place
run_hook place_detail_start

# The lane band's partial blockage served global placement. Legalization takes
# it as a fault for the taps under it, so it goes, and the band's density is
# measured again below.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Setup is repaired against both corners. Hold waits for the clock tree, since
# every hold path here still runs on ideal clocks.
repair_timing -setup
detailed_placement
optimize_mirroring
run_hook place_detail_end

global_connect
check_supplies
check_placement -verbose
check_macros

estimate_parasitics -placement
report_stage 3_place
report_densities 3_place
save_stage 3_place
write_verilog -remove_cells [list $tap_master] [file join $flow_dir 3_place.v]
puts "place_detail: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
