# ==============================================================================
# views.tcl
# Abstract and timing view of the block, one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    [flow_input VIEW_CORNER]
set view_dir  [flow_input VIEW_DIR]
set libraries [flow_input FLOW_LIBS_[string toupper $corner]]
file mkdir $view_dir

# A timing view is written in a session of its own corner, because with
# several corners loaded the fast view takes the slow clock-to-output.
foreach path $libraries {
  read_liberty $path
}
read_liberty [flow_file FLOW_SRAM_LIB]
read_db [flow_file VIEW_DATABASE]

# The parasitics go in ahead of the constraints, so that the port budgets
# count from the extracted clock arrival, and again after them, because a
# load set by the SDC is timed wrongly until they are read once more.
set parasitics [flow_file VIEW_SPEF]
read_spef $parasitics

# The view leaves the port drivers to the top level. The SDC's driving cells
# would go into every arc, so they are skipped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $parasitics

write_timing_model -library_name andernach_tpl_$corner [file join $view_dir andernach_tpl_$corner.lib]
puts "views: timing view at $corner"

if {$corner eq "ss"} {
  write_abstract_lef [file join $view_dir andernach_tpl.lef]
  puts "views: abstract"
}
