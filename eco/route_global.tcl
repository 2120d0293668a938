# ==============================================================================
# route_global.tcl
# Lane pins to the north edge, repair and global route
# ==============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set stage_start [clock milliseconds]
set ::clock_tree_built 1
read_libraries
read_db [flow_file ECO_BASE_DB]
read_constraints
set_cell_rules
free_test_ports

set block [ord::get_db_block]

suppress_message PPL 70
remove_fillers
set cells_before [record_cells]
set nets_before [record_nets]

# ==============================================================================
# Frozen cells
# ==============================================================================

# The clock tree, its gates and every register keep their cells and places, so
# no repair below may size, move or remove them or rewire their clock nets.
set frozen [frozen_cells]
foreach inst $frozen {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $frozen] registers and clock cells held"

# ==============================================================================
# Lane pins
# ==============================================================================

# Each lane takes a twelfth of the east half of the north edge, lane 0 at the
# northeast corner. Within a lane the pins run east to west and alternate
# between the two layers, each on the free track nearest its share.
set core [$block getCoreArea]
set die [$block getDieArea]
set east [$core xMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set groups [lane_pin_groups]
set band [expr {double($east - $middle) / [llength $groups]}]
foreach layer $north_pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks($layer) [lsort -integer [$grid getGridX]]
}
set lane 0
set moved_pins 0
foreach names $groups {
  set high [expr {$east - $lane * $band}]
  set step [expr {$band / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $north_pin_layers [expr {$index % [llength $north_pin_layers]}]]
    set target [expr {$high - ($index + 0.5) * $step}]
    set slot [lsearch -sorted -integer -bisect $tracks($layer) [expr {int($target)}]]
    while {[info exists used($layer,[lindex $tracks($layer) $slot])]} {
      incr slot -1
    }
    set track [lindex $tracks($layer) $slot]
    set used($layer,$track) 1
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [dbu_to_microns $track] [dbu_to_microns [$die yMax]]]
    incr index
    incr moved_pins
  }
  incr lane
}
puts "eco: $moved_pins lane pins on the north edge"

# ==============================================================================
# Repair
# ==============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_global_routing_layer_adjustment M6 $route_adjustment_m6

# The lane wires lose their routes now, so that the global route and the
# timing below see them at their new length.
foreach name [concat {*}$groups] {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

tee -variable route_log {global_route -allow_congestion -congestion_iterations 100 -verbose}

# The lane wires are judged here, before any repair, on the total overflow
# of the router's final congestion table.
set overflow -1
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
    set overflow $count
  }
}
if {$overflow < 0} {
  error "the global route gives no table of overflow"
}
if {$overflow > 0} {
  error "the global route of the lane wires overflows on $overflow gcell edges"
}
puts "eco: lane wires routed globally without overflow"

estimate_parasitics -global_routing
report_stage eco_before_repair
report_ports eco_before_repair

global_route -start_incremental

# Every start cell is locked while the repairs run, so that their own
# legalizing can only fill free sites and never shifts a register or a start
# cell aside. Each gets its own status back after the detailed placement.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# The repairs may touch only the nets between the lane and slice ports and
# their registers, whose wires or budgets the change alters. Every other net
# keeps what the base signed off, so that the repairs' own margins add no
# buffers there.
set port_names [concat {*}$groups]
foreach bterm [$block getBTerms] {
  if {[string match slice_data* [$bterm getName]]} {
    lappend port_names [$bterm getName]
  }
}
set path_nets [port_path_nets $port_names]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $path_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $path_nets] nets on the lane and slice port paths open to repair"

# The lane port buffers (BUFx5) were sized in the base for the longest route
# to the north edge, so they stay as they are. Repeaters go only where the
# repair finds a limit or a path that calls for them, on free sites along the
# route.
repair_design -max_utilization 0
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp

set hold_repair_args {}
run_hook eco_route_global_hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells are legalized.
set cells_after [record_cells]
set free_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_after $name] 0]} {
    lappend free_cells $name
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
puts "eco: [llength $free_cells] new or resized cells legalized"

# Every net whose pins changed or moved is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

global_connect
check_supplies
check_placement -verbose
check_macros

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -global_routing
report_stage eco_route_global
report_ports eco_route_global
report_clock_tree eco_route_global

# Cells added, moved and resized, and any change to a held cell
set cells_after [record_cells]
set added 0
set moved 0
set resized 0
set faults {}
set frozen_names [dict create]
foreach inst $frozen {
  dict set frozen_names [$inst getName] 1
}
dict for {name after} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    incr moved
  }
  if {$before ne $after && [dict exists $frozen_names $name]} {
    lappend faults "$name changed from {$before} to {$after}"
  }
}
set removed 0
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    if {[dict exists $frozen_names $name]} {
      lappend faults "$name was removed"
    }
  }
}
puts "eco: $added cells added, $moved moved, $resized resized, $removed removed"
foreach inst $frozen {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] "\n"]
  error "[llength $faults] registers or clock cells changed"
}
if {$added + $moved > $eco_cell_budget} {
  error "[expr {$added + $moved}] cells added or moved, above $eco_cell_budget"
}
save_stage eco_route_global
puts "eco_route_global: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
