# ==============================================================================
# floorplan.tcl
# Portrait core, SRAM field, pins, taps, scan flops and power grid
# ==============================================================================

set flow_scripts [file join [file dirname [info script]] ..]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts scan.tcl]

set stage_start [clock milliseconds]
read_physical_views
read_libraries
read_verilog [flow_file FLOW_NETLIST]
link_design $design_top
read_constraints
set_cell_rules
check_constraints 1_floorplan
run_hook floorplan_start

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# ==============================================================================
# Core size
# ==============================================================================

# Flops count at the area of their scan twins, which they become below.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[dbu_to_microns [$master getWidth]] * [dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [dbu_to_microns [$site getWidth]]
set row_height [dbu_to_microns [$site getHeight]]

set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

set sram_master_cell [$db findMaster $sram_master]
set sram_height [dbu_to_microns [$sram_master_cell getHeight]]
set field_height [expr {$sram_rows * $sram_height + $macro_halo + $tap_band_min_height}]
if {$core_height < $field_height} {
  error "a core of [format %.2f $core_height] um is lower than the SRAM field and its tap band ([format %.2f $field_height] um)"
}

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [flow_input FLOW_PLATFORM] openRoad make_tracks.tcl]
set_routing_layers -signal [join $signal_layers -]

set core [$block getCoreArea]
lassign [sram_columns] column_x field_east
if {$field_east > [$core xMax]} {
  error "the SRAM field is wider than the core"
}
set lane_band_south [microns_to_dbu [lindex [lane_band_box] 1]]

# ==============================================================================
# SRAM field
# ==============================================================================

set sites [sram_sites]
foreach inst [sram_instances] {
  set slice [sram_slice $inst]
  lassign [dict get $sites $slice] x y
  $inst setOrient [lindex $sram_orientations [lindex [sram_slot $slice] 1]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
check_macros
lassign [sram_field] field_west field_east field_top channels
if {$field_top + [microns_to_dbu $tap_band_min_height] > $lane_band_south} {
  error "the SRAM field reaches into the lane band"
}

# ==============================================================================
# Rows and taps
# ==============================================================================

# Row pieces under the least width are dropped, because they would get no tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ==============================================================================
# Pins
# ==============================================================================

proc track_list {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [lsort -integer [$grid getGridY]]
  }
  return [lsort -integer [$grid getGridX]]
}

# Spreads the pins evenly between two points of an edge, alternating between
# the two layers, each pin on the free track nearest its share of the edge.
proc place_edge_pins {side names low high layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {![info exists ::pin_tracks($layer)]} {
      set ::pin_tracks($layer) [track_list $layer]
    }
    set tracks $::pin_tracks($layer)
    set target [expr {$low + ($index + 0.5) * $step}]
    set slot [lsearch -sorted -integer -bisect $tracks [expr {int($target)}]]
    if {$slot < 0} {
      set slot 0
    }
    if {$slot + 1 < [llength $tracks]
        && abs([lindex $tracks [expr {$slot + 1}]] - $target) < abs([lindex $tracks $slot] - $target)} {
      incr slot
    }
    while {[info exists ::pin_used($layer,[lindex $tracks $slot])]} {
      incr slot
    }
    set track [lindex $tracks $slot]
    set ::pin_used($layer,$track) 1
    switch $side {
      west  { set location [list 0 $track] }
      east  { set location [list [$die xMax] $track] }
      south { set location [list $track 0] }
      north { set location [list $track [$die yMax]] }
    }
    set name [lindex $names $index]
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [dbu_to_microns [lindex $location 0]] [dbu_to_microns [lindex $location 1]]]
  }
}

proc bus_width {name} {
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "no bus $name"
  }
  return $width
}

proc bus_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Clock at the southwest corner
set corner_x [$core xMin]
place_edge_pins south {clk} [expr {$corner_x + [microns_to_dbu $clock_pin_offset]}] \
  [expr {$corner_x + [microns_to_dbu $clock_pin_offset] + 1}] [lrange $pin_layers_south end end]

# Slices on the south edge in slice order, each pair of SRAM columns under the
# pins of its own slices
set slice_width [expr {[bus_width slice_data] / ($sram_rows * $sram_columns)}]
set column_width [$sram_master_cell getWidth]
for {set pair 0} {$pair < $sram_columns / 2} {incr pair} {
  set names {}
  for {set slice 0} {$slice < $sram_rows * $sram_columns} {incr slice} {
    if {[lindex [sram_slot $slice] 1] / 2 == $pair} {
      lappend names {*}[bus_bits slice_data [expr {$slice * $slice_width}] $slice_width]
    }
  }
  set low [lindex $column_x [expr {2 * $pair}]]
  set high [expr {[lindex $column_x [expr {2 * $pair + 1}]] + $column_width}]
  set low [expr {max($low, $corner_x + [microns_to_dbu $south_pin_margin])}]
  place_edge_pins south $names $low $high $pin_layers_south
}

# Lanes on the north edge in lane order, each in its own band, frame outputs
# west of lane 0
set lanes [bus_width lane_valid]
set lane_width [expr {[bus_width lane_data] / $lanes}]
set band_width [expr {double([$core dx]) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  if {$lane == 0} {
    set names [bus_bits lane_frame_count 0 [bus_width lane_frame_count]]
    lappend names lane_frame_start
  }
  lappend names {*}[bus_bits lane_data [expr {$lane * $lane_width}] $lane_width] "lane_valid\[$lane\]"
  set low [expr {[$core xMin] + $lane * $band_width}]
  place_edge_pins north $names $low [expr {$low + $band_width}] $pin_layers_north
}

# Resets, scan, test, SYSREF and config on the west edge above the field
set names {rst_n}
for {set chain 0} {$chain < [bus_width scan_in]} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names test_mode scan_en sysref cfg_clk cfg_rst_n cfg_in_valid cfg_in_ready
lappend names {*}[bus_bits cfg_in_data 0 [bus_width cfg_in_data]]
lappend names cfg_out_valid cfg_out_ready
lappend names {*}[bus_bits cfg_out_data 0 [bus_width cfg_out_data]]
set low [expr {$field_top + [microns_to_dbu $west_pin_margin]}]
place_edge_pins west $names $low [expr {$low + [microns_to_dbu $west_pin_span]}] $pin_layers_side

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# ==============================================================================
# Scan flops
# ==============================================================================

scan_swap_flops

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# One pair of straps over every SRAM column, centred on it, and pairs spread
# evenly over every channel, all running the core's height
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set field_centres {}
foreach x $column_x channel [lrange $channel_after_column 0 [expr {[llength $column_x] - 1}]] {
  lappend field_centres [expr {$x + $column_width / 2}]
  if {$channel} {
    for {set pair 0} {$pair < $channel_strap_pairs} {incr pair} {
      lappend field_centres [expr {$x + $column_width
        + round([microns_to_dbu $channel_width] * ($pair + 0.5) / $channel_strap_pairs)}]
    }
  }
}
foreach centre $field_centres {
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch [dbu_to_microns [$core dx]] -number_of_straps 1 \
    -offset [expr {[dbu_to_microns [expr {$centre - [$core xMin]}]] - $pair_width / 2}]
}

# Logic east of the SRAM field
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch_logic \
  -offset [expr {[dbu_to_microns [expr {$field_east - [$core xMin]}]] + $strap_pitch_logic / 2 - $pair_width / 2}]

# The stacks to the rails are held to a few cuts so that they block few signal
# tracks, and the wider cut pitch keeps them within the deck's spacing on V6
# and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch $supply_cut_pitch -max_columns $rail_via_columns

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -cut_pitch $supply_cut_pitch -max_columns $sram_via_columns

set failed_vias [file join $flow_dir reports 1_floorplan.failed_vias.rpt]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "pdngen could not place every via of the grid, see $failed_vias"
}
check_supplies

# ==============================================================================
# Results
# ==============================================================================

run_hook floorplan_end
report_design_area
save_stage 1_floorplan
puts "floorplan: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
