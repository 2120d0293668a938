# ==============================================================================
# place_global.tcl
# Global placement, scan chains and port buffers
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

set stage_start [clock milliseconds]
load_stage 1_spares
run_hook place_global_start

set block [ord::get_db_block]
set core [$block getCoreArea]

# ==============================================================================
# Lane band
# ==============================================================================

# The late change brings repeaters into the lane band, so its density is held
# below the limit with some room to spare for legalization.
create_blockage -region [lane_band_box] -max_density [expr {round($lane_band_density * 90)}]

# ==============================================================================
# Scan chains
# ==============================================================================

# A first placement without timing gives the locations that order the chains.
global_placement -density $place_density
scan_stitch_chains [file join $flow_dir scan_chains.txt]

# ==============================================================================
# Port buffers
# ==============================================================================

buffer_ports -inputs -buffer_cell $port_buffer_master
buffer_ports -outputs -buffer_cell $port_buffer_master

proc port_is_buffered {name} {
  set iterms [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

# Ports held by case analysis get no buffer from buffer_ports, so they get one
# here. Clock ports are left to the clock tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || [port_is_buffered $name]} {
    continue
  }
  set word [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $port_buffer_master -net [get_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_name port_buffer_$word -net_name port_$word
}

# Lane outputs will drive up to the reach of the late change's route. The
# smallest buffer whose own drive resistance is at most half that of the wire
# leaves the delay to the wire.
set wire_resistance [expr {[rsz::wire_signal_resistance [sta::cmd_corner]] * 1e-6 * $lane_buffer_reach / 1000.0}]
set lane_buffer ""
set lane_buffer_width 0
set buffers {}
foreach cell [get_lib_cells BUF*_ASAP7_75t_R] {
  if {![get_property $cell dont_use]} {
    lappend buffers [get_name $cell]
  }
}
foreach name [lsort -unique $buffers] {
  set resistance [get_property [lindex [get_lib_pins $name/Y] 0] drive_resistance]
  set width [[[ord::get_db] findMaster $name] getWidth]
  if {$resistance <= $wire_resistance / 2 && ($lane_buffer eq "" || $width < $lane_buffer_width)} {
    set lane_buffer $name
    set lane_buffer_width $width
  }
}
if {$lane_buffer eq ""} {
  error "no buffer drives a [format %.0f $lane_buffer_reach] um lane route"
}
puts "place: lane outputs get $lane_buffer for a wire of [format %.2f $wire_resistance] kohm"
foreach port [get_ports lane_*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set driver [[net_driver $net] getInst]
  replace_cell [$driver getName] $lane_buffer
}

# Repairs would else resize the port buffers, or buffer and invert between
# them and their ports, so the port nets and their buffers are held.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {![port_is_buffered [$bterm getName]]} {
    error "port [$bterm getName] has no buffer of its own"
  }
  $net setDoNotTouch 1
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
}

# ==============================================================================
# Timing-driven placement
# ==============================================================================

check_constraints 2_place_global
global_placement -incremental -timing_driven -virtual_cts -density $place_density
run_hook place_global_end

global_connect
check_supplies 0

estimate_parasitics -placement
report_stage 2_place_global
report_densities 2_place_global
save_stage 2_place_global
puts "place_global: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
