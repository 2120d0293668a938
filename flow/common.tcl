# ==============================================================================
# common.tcl
# Loading, saving and checks shared by the layout stages
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A speed grade's settings replace some of the base's.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc flow_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow needs the environment variable $name"
  }
  return $::env($name)
}

proc flow_file {name} {
  set path [flow_input $name]
  if {![file readable $path]} {
    error "$name names $path, which cannot be read"
  }
  return $path
}

set flow_dir [flow_input FLOW_DIR]
set_thread_count [flow_input FLOW_THREADS]

# Patterns of the tool's own messages
source [flow_file FLOW_MESSAGES]

# ==============================================================================
# Hooks
# ==============================================================================

# A tool-specific hook may stand in FLOW_HOOK_DIR under the step's name.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)] || $::env(FLOW_HOOK_DIR) eq ""} {
    return
  }
  set path [file join $::env(FLOW_HOOK_DIR) $name.tcl]
  if {[file exists $path]} {
    puts "hook $path"
    uplevel #0 [list source $path]
  }
}

# ==============================================================================
# Kit, design and constraints
# ==============================================================================

proc read_libraries {} {
  define_corners ss ff
  foreach path [flow_input FLOW_LIBS_SS] {
    read_liberty -corner ss $path
  }
  foreach path [flow_input FLOW_LIBS_FF] {
    read_liberty -corner ff $path
  }

  # The SRAM has a typical view only, so both corners read it.
  set sram_lib [flow_file FLOW_SRAM_LIB]
  read_liberty -corner ss $sram_lib
  read_liberty -corner ff $sram_lib
}

proc read_physical_views {} {
  foreach path [flow_input FLOW_LEFS] {
    read_lef $path
  }
}

proc set_wire_values {} {
  source [file join [flow_input FLOW_PLATFORM] setRC.tcl]
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Constraints that name no object only warn in the timer, so the warnings are
# collected and turned into an error.
proc read_constraints {} {
  set sdc [flow_file FLOW_SDC]
  tee -variable messages [list read_sdc $sdc]
  set missing {}
  foreach line [split $messages "\n"] {
    if {[regexp $::message(unmatched) $line]} {
      lappend missing $line
    }
  }
  if {[llength $missing] > 0} {
    puts [join $missing "\n"]
    error "[llength $missing] constraints in $sdc match nothing"
  }
}

proc check_constraints {stage} {
  set report [file join $::flow_dir reports $stage.check_setup.rpt]
  file mkdir [file dirname $report]
  tee -file $report -quiet {check_setup -verbose}
  set counts {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp $::message(setup_count) $line -> count what]} {
      lappend counts "$count $what"
    } elseif {[regexp $::message(setup_warning) $line]} {
      lappend counts $line
    }
  }
  close $channel
  if {[llength $counts] > 0} {
    puts [join $counts "\n"]
    error "check_setup is not clean after $stage, see $report"
  }
}

# The functional SDC holds scan_en and test_mode at 0, which hides every shift
# path and leaves their own nets out of repair. The flow leaves both free, so
# that repair sees the chains' hold paths and the slew on these nets, and the
# sign-off modes hold them by case analysis again. Both are static in each
# mode, so like the resets they get a bound of one clk period to every
# register and no hold check, which keeps hold repair off their buffer trees.
# The bound covers the cfg_clk gating checks too (the spare cfg_clk gate's test
# enable), which would else be timed across the two clocks' nearest edges.
# Their paths to output ports exist in no mode, so those are false.
proc free_test_ports {} {
  set clock [get_clocks $::scan_clock_main]
  foreach name $::static_test_ports {
    set port [get_ports $name]
    unset_case_analysis $port
    set_input_delay 0 -clock $clock $port
    set_max_delay -ignore_clock_latency [get_property $clock period] -from $port -to [all_registers]
    set_max_delay -ignore_clock_latency [get_property $clock period] -from $port -to [get_clocks $::scan_clock_config]
    set_false_path -from $port -to [all_outputs]
    set_false_path -hold -from $port
  }
}

proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

proc set_cell_rules {} {
  set_dont_use $::dont_use_cells
  set_wire_values
}

proc load_stage {stage} {
  read_libraries
  read_db [file join $::flow_dir $stage.odb]
  read_constraints
  set_cell_rules
}

proc save_stage {stage} {
  write_db [file join $::flow_dir $stage.odb]
  write_def [file join $::flow_dir $stage.def]
}

# ==============================================================================
# Checks
# ==============================================================================

# Cells that are not yet legal sit off the rails, so the grid's own check waits
# for a legal placement.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 19] "\n"]
    error "[llength $open] supply pins are not on their supply net"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::flow_dir reports grid_$net.rpt]
  }
}

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SRAM columns stand on the west core edge, one after the other, with a channel
# after each column that faces east. Returns x of each column and the east edge.
proc sram_columns {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[[ord::get_db] findMaster $::sram_master] getWidth]
  set x [$core xMin]
  set columns {}
  for {set column 0} {$column < $::sram_columns} {incr column} {
    lappend columns $x
    set x [expr {$x + $width}]
    if {[lindex $::channel_after_column $column]} {
      set x [expr {$x + [microns_to_dbu $::channel_width]}]
    }
  }
  return [list $columns $x]
}

# The SRAM pins lie on M4, which runs east and west, and the router reaches a
# pin only where it sits on an M4 track. The SRAM is not a whole number of
# track pitches high, so the SRAMs of a column cannot abut. Each row stands on
# the lowest height that puts its pins on tracks and keeps the wide-metal
# spacing to the obstructions of the row below.
proc sram_row_heights {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_master]
  set layer [[ord::get_db_tech] findLayer $::sram_pin_layer]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$pin_y eq ""} {
            set pin_y $centre
          } elseif {($centre - $pin_y) % $pitch != 0} {
            error "the pins of $::sram_master are not all on one track pattern"
          }
        }
      }
    }
  }
  if {$pin_y eq ""} {
    error "$::sram_master has no pin on $::sram_pin_layer"
  }
  set phase [expr {$offset - $pin_y}]
  set y [[$block getCoreArea] yMin]
  set heights {}
  for {set row 0} {$row < $::sram_rows} {incr row} {
    set y [expr {$phase + (($y - $phase + $pitch - 1) / $pitch) * $pitch}]
    lappend heights $y
    set y [expr {$y + [$master getHeight] + [microns_to_dbu $::sram_row_spacing]}]
  }
  return $heights
}

# Slice s uses the SRAM in row floor(s / columns) and column s mod columns.
proc sram_slot {slice} {
  return [list [expr {$slice / $::sram_columns}] [expr {$slice % $::sram_columns}]]
}

proc sram_sites {} {
  set columns [lindex [sram_columns] 0]
  set heights [sram_row_heights]
  set sites [dict create]
  for {set slice 0} {$slice < $::sram_rows * $::sram_columns} {incr slice} {
    lassign [sram_slot $slice] row column
    dict set sites $slice [list [lindex $columns $column] [lindex $heights $row]]
  }
  return $sites
}

proc sram_slice {inst} {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "SRAM [$inst getName] names no slice"
  }
  return $slice
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams $inst
    }
  }
  return $srams
}

# The SRAM field with its halo: its west, east and top edges, and the gaps
# between its columns that hold rows, the slice channels, each as {west east},
# all in DBU
proc sram_field {} {
  set halo [microns_to_dbu $::macro_halo]
  set field_west ""
  set field_east ""
  set field_top ""
  set column_spans {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$field_west eq "" || $west < $field_west} { set field_west $west }
    if {$field_east eq "" || $east > $field_east} { set field_east $east }
    if {$field_top eq "" || $top > $field_top} { set field_top $top }
    lappend column_spans [list $west $east]
  }
  if {$field_east eq ""} {
    error "no SRAM in the floorplan"
  }
  set channels {}
  set previous ""
  foreach span [lsort -unique -integer -index 0 $column_spans] {
    lassign $span west east
    if {$previous ne "" && $west - $previous >= [microns_to_dbu $::channel_min_width] - 2 * $halo} {
      lappend channels [list $previous $west]
    }
    if {$previous eq "" || $east > $previous} {
      set previous $east
    }
  }
  return [list $field_west $field_east $field_top $channels]
}

# The x of the middle of each VDD and VSS strap pair on the strap layer, in DBU
proc strap_pair_centres {} {
  set layer [[ord::get_db_tech] findLayer $::strap_layer]
  set pitch [microns_to_dbu [expr {$::strap_width + $::strap_spacing}]]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
          lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set centres {}
  foreach x [lsort -unique -integer $straps(VDD)] {
    foreach other [lsort -unique -integer $straps(VSS)] {
      if {abs(abs($other - $x) - $pitch) <= 1} {
        lappend centres [expr {($x + $other) / 2}]
      }
    }
  }
  if {[llength $centres] == 0} {
    error "no strap pairs on $::strap_layer"
  }
  return [lsort -unique -integer $centres]
}

# Each SRAM must sit in its slice's row and column, in the orientation of its
# column, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  set sites [sram_sites]
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set slice [sram_slice $inst]
    lassign [sram_slot $slice] row column
    set x [$box xMin]
    set y [$box yMin]
    if {[dict get $sites $slice] ne [list $x $y]} {
      lappend faults "$name is not at its place in row $row, column $column"
    }
    if {[$inst getOrient] ne [lindex $::sram_orientations $column]} {
      lappend faults "$name is [$inst getOrient], column $column wants [lindex $::sram_orientations $column]"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  set expected [expr {$::sram_rows * $::sram_columns}]
  if {[llength [sram_instances]] != $expected} {
    lappend faults "[llength [sram_instances]] SRAMs found, $expected planned"
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "[llength $faults] faults in the SRAM placement"
  }
}

proc report_stage {stage} {
  set report [file join $::flow_dir reports $stage.timing.rpt]
  file mkdir [file dirname $report]
  tee -file $report -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5}
  tee -file $report -append -quiet {report_tns}
  tee -file $report -append -quiet {report_worst_slack -max}
  tee -file $report -append -quiet {report_worst_slack -min}
  tee -file $report -append -quiet {report_design_area}
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts [format "%s: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps, at ss %.1f ps" $stage \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
  report_design_area
}

# Timing on the extracted wires of a routed stage, both corners from the one
# set of rules that the kit has
proc report_extracted_timing {stage} {
  set spef [file join $::flow_dir $stage.spef]
  extract_parasitics -ext_model_file [file join [flow_input FLOW_PLATFORM] rcx_patterns.rules]
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  report_stage $stage
  report_clock_tree $stage
}

proc report_clock_tree {stage} {
  set report [file join $::flow_dir reports $stage.clock.rpt]
  file mkdir [file dirname $report]
  tee -file $report -quiet {report_clock_skew -setup}
  tee -file $report -append -quiet {report_clock_skew -hold}
  foreach corner {ss ff} {
    tee -file $report -append -quiet [list report_clock_skew -setup -corner $corner]
  }
  puts "$stage: clock skew report $report"
}

# ==============================================================================
# Densities
# ==============================================================================

proc region_density {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$bbox dx]) * [$bbox dy]}]
    }
  }
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# The lane band along the east edge, in microns
proc lane_band_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_microns [expr {[$core xMax] - [microns_to_dbu $::lane_band_width]}]] \
    [dbu_to_microns [$core yMin]] [dbu_to_microns [$core xMax]] [dbu_to_microns [$core yMax]]]
}

# Channels between the SRAM columns, the crossbar and the lane band
proc layout_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[[ord::get_db] findMaster $::sram_master] getWidth]
  set height [[[ord::get_db] findMaster $::sram_master] getHeight]
  lassign [sram_columns] columns field_east
  set lane_west [expr {[$core xMax] - [microns_to_dbu $::lane_band_width]}]
  set regions {}
  set letter 0
  foreach x $columns channel $::channel_after_column {
    if {$channel} {
      set name "channel_[string index ABCDEFGH $letter]"
      lappend regions $name [list [expr {$x + $width}] [$core yMin] \
        [expr {$x + $width + [microns_to_dbu $::channel_width]}] [expr {[$core yMin] + $::sram_rows * $height}]]
      incr letter
    }
  }
  lappend regions crossbar [list $field_east [$core yMin] $lane_west [$core yMax]]
  lappend regions lane_band [list $lane_west [$core yMin] [$core xMax] [$core yMax]]
  return $regions
}

proc report_densities {stage} {
  set report [file join $::flow_dir reports $stage.density.rpt]
  set channel [open $report w]
  puts $channel [format "%-12s %8s" region density]
  set lane_density 0
  foreach {name box} [layout_regions] {
    set density [region_density $box]
    puts $channel [format "%-12s %7.1f%%" $name [expr {100 * $density}]]
    puts [format "density: %-12s %5.1f %%" $name [expr {100 * $density}]]
    if {$name eq "lane_band"} {
      set lane_density $density
    }
  }
  close $channel
  if {$lane_density > $::lane_band_density} {
    error "the lane band is [format %.1f [expr {100 * $lane_density}]]% full, above [expr {100 * $::lane_band_density}]%"
  }
}

# ==============================================================================
# Derivative shape
# ==============================================================================

# A derivative's outline replaces the procedures above that place and name the
# SRAM field, the regions and the lane band.
if {[info exists ::env(FLOW_SHAPE)] && $::env(FLOW_SHAPE) ne ""} {
  source $::env(FLOW_SHAPE)
}
