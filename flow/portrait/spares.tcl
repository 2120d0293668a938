# ==============================================================================
# spares.tcl
# Spare cell groups of the portrait outline
# ==============================================================================

# The groups hold the base's kinds and are named as the base's are. They stand
# on a grid of about spare_pitch over the standard-cell area: one grid across
# the core north of the SRAM field, a column in the strip east of the field,
# and a column on each slice channel's centre line.

source [file join [file dirname [info script]] .. common.tcl]

set stage_start [clock milliseconds]
load_stage 1_floorplan
run_hook spares_start

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no $name in the libraries"
  }
  return $master
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

# ==============================================================================
# Grid
# ==============================================================================

lassign [sram_field] field_west field_east field_top channels
if {[llength $channels] != [llength [lsearch -all $channel_after_column 1]]} {
  error "found [llength $channels] slice channels in the SRAM field"
}

# Points at the centres of equal steps of at least the pitch over a span
proc grid_steps {low high} {
  set count [expr {max(1, int(double($high - $low) / [microns_to_dbu $::spare_pitch]))}]
  set step [expr {double($high - $low) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {round($low + ($index + 0.5) * $step)}]
  }
  return $points
}

set rows [grid_steps [$core yMin] [$core yMax]]
set points {}
foreach x [grid_steps [$core xMin] [$core xMax]] {
  foreach y $rows {
    if {$y > $field_top} {
      lappend points [list $x $y]
    }
  }
}
set field_rows [grid_steps [$core yMin] $field_top]
foreach x [grid_steps $field_east [$core xMax]] {
  foreach y $field_rows {
    lappend points [list $x $y]
  }
}
foreach channel $channels {
  lassign $channel west east
  foreach y $field_rows {
    lappend points [list [expr {($west + $east) / 2}] $y]
  }
}

proc group_name {point} {
  lassign $point x y
  return [format "%s%03d_%03d" $::spare_prefix [expr {round([dbu_to_microns $x])}] [expr {round([dbu_to_microns $y])}]]
}

# ==============================================================================
# Clock gates
# ==============================================================================

# The groups are split in halves across their longer side until each part has
# at most spare_groups_per_gate groups. Each part's flops share a gate, which
# stands in the part's group nearest its centre.
proc split_groups {points} {
  if {[llength $points] <= $::spare_groups_per_gate} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $points]]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

proc nearest {points x y} {
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# gate: group of each part's gate; gated_by: the gate that clocks a group's flop
set gate_groups {}
foreach part [split_groups $points] {
  set x 0.0
  set y 0.0
  foreach point $part {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set centre [nearest $part [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
  lappend gate_groups [group_name $centre]
  foreach point $part {
    dict set gated_by [group_name $point] [group_name $centre]
  }
}

# The cfg_clk halves of the two FIFOs are drawn to the configuration pins on
# the west edge. The request FIFO's holds its storage, written from the
# cfg_in pins; the response FIFO's holds only its read pointer and the
# synchronizers, driven by the cfg_out handshake. The groups of the westmost
# grid column nearest the mean of each set of pins hold a cfg_clk flop.
set config_pins {{cfg_in_*} {cfg_out_valid cfg_out_ready}}
proc pins_mean_y {patterns} {
  set sum 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] found x y
        set sum [expr {$sum + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no port matches $patterns"
  }
  return [expr {$sum / $count}]
}

set west_column [lindex [lsort -integer [lmap point $points {lindex $point 0}]] 0]
set west_points {}
foreach point $points {
  if {[lindex $point 0] == $west_column} {
    lappend west_points $point
  }
}
set config_groups {}
foreach patterns $config_pins {
  set pool {}
  foreach point $west_points {
    if {[group_name $point] ni $config_groups} {
      lappend pool $point
    }
  }
  lappend config_groups [group_name [nearest $pool $west_column [pins_mean_y $patterns]]]
}
set config_groups [lrange $config_groups 0 [expr {$spare_config_groups - 1}]]

# ==============================================================================
# Placement
# ==============================================================================

# Fixed cells that the rows already hold: taps, end caps and the SRAMs, and
# each spare once it is placed
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_obstacles {row} {
  set box [$row getBBox]
  set obstacles {}
  foreach other $::fixed_boxes {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend obstacles [list $x0 $x1]
    }
  }
  return [lsort -integer -index 0 $obstacles]
}

# The row under a point, and the one above it, of one piece across x
proc rows_at {x y} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      set found $row
      break
    }
  }
  if {$found eq ""} {
    return {}
  }
  set top [[$found getBBox] yMax]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $top && [$box xMin] <= $x && $x < [$box xMax]} {
      return [list $found $row]
    }
  }
  return {}
}

# Places a line of cells centred on x in a row, on its sites, stepping over
# the row's fixed cells.
proc place_line {row x cells} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set origin [lindex [$row getOrigin] 0]
  set cursor [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
  set obstacles [row_obstacles $row]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    foreach obstacle $obstacles {
      lassign $obstacle low high
      if {$cursor < $high && $cursor + $cell_width > $low} {
        set cursor [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
      }
    }
    if {$cursor < [$box xMin] || $cursor + $cell_width > [$box xMax]} {
      error "[$inst getName] does not fit in row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    set placed [$inst getBBox]
    lappend ::fixed_boxes [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    set cursor [expr {$cursor + $cell_width}]
  }
}

# ==============================================================================
# Groups
# ==============================================================================

set clock_net [port_net $scan_clock_main]
set config_clock_net [port_net $scan_clock_config]
set test_net [port_net test_mode]
set tie_low [master $spare_tie_low]
set tie_high [master $spare_tie_high]
set gate [master $spare_clock_gate]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  return $inst
}

# The gated clock nets are made first, so that every group can reach its gate.
set gated {}
foreach name $gate_groups {
  dict set gated $name [odb::dbNet_create $block ${name}_gclk]
}

set counts [dict create]
set groups 0
foreach point $points {
  set name [group_name $point]
  lassign $point x y
  set lines [rows_at $x $y]
  if {[llength $lines] != 2} {
    error "no two rows at the grid point of $name"
  }

  set low [new_cell $tie_low ${name}_tielo_0]
  set high [new_cell $tie_high ${name}_tiehi_0]
  set low_net [odb::dbNet_create $block ${name}_lo]
  set high_net [odb::dbNet_create $block ${name}_hi]
  [lindex [signal_pins $low OUTPUT] 0] connect $low_net
  [lindex [signal_pins $high OUTPUT] 0] connect $high_net
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Gates, decode and select on the lower row with the ties; the inverting
  # kinds' inputs on the tie-low cell and the rest on the tie-high cell, so
  # that each drives about a dozen pins.
  set lower {}
  set upper {}
  foreach {kind master_name count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell [master $master_name] ${name}_${kind}_$index]
      dict incr counts $kind
      if {$kind eq "dff"} {
        set flop_master $master_name
        set flop $inst
        lappend upper $inst
        [$inst findITerm D] connect $low_net
        continue
      }
      set tie [expr {$kind in {nand2 nor2 inv} ? $low_net : $high_net}]
      foreach iterm [signal_pins $inst INPUT] {
        $iterm connect $tie
      }
      $inst setDoNotTouch 1
      if {$kind in {nand2 nor2 inv}} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
  }
  lappend lower $low $high

  # The part's gate, enable tied low and test enable on test_mode, like every
  # other gate of the block
  if {$name in $gate_groups} {
    set icg [new_cell $gate ${name}_icg_0]
    [$icg findITerm CLK] connect $clock_net
    [$icg findITerm ENA] connect $low_net
    [$icg findITerm SE] connect $test_net
    [$icg findITerm GCLK] connect [dict get $gated $name]
    lappend lower $icg
    dict incr counts icg
  }
  [$flop findITerm CLK] connect [dict get $gated [dict get $gated_by $name]]

  # A cfg_clk flop with its own gate beside the FIFOs' cfg_clk halves
  if {$name in $config_groups} {
    set config_gate ${spare_prefix}cfg_gclk
    if {[$block findNet $config_gate] eq "NULL"} {
      set icg [new_cell $gate ${name}_icgcfg_0]
      [$icg findITerm CLK] connect $config_clock_net
      [$icg findITerm ENA] connect $low_net
      [$icg findITerm SE] connect $test_net
      [$icg findITerm GCLK] connect [odb::dbNet_create $block $config_gate]
      lappend lower $icg
      dict incr counts icgcfg
    }
    set config_flop [new_cell [master $flop_master] ${name}_dffcfg_0]
    [$config_flop findITerm D] connect $low_net
    [$config_flop findITerm CLK] connect [$block findNet $config_gate]
    lappend upper $config_flop
    dict incr counts dffcfg
  }

  # Repair must neither buffer nor remove the ties.
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  place_line [lindex $lines 0] $x $lower
  place_line [lindex $lines 1] $x $upper
  dict incr counts tielo
  dict incr counts tiehi
  incr groups
}

global_connect
check_supplies 0

# ==============================================================================
# Results
# ==============================================================================

set area 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
    incr cells
  }
}
set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "spares: %d groups, %d cells, %.1f um2, %d clock gates, cfg_clk flops in %s" \
  $groups $cells $area [expr {[dict get $counts icg] + [dict get $counts icgcfg]}] [join $config_groups ", "]]
puts "spares: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"

run_hook spares_end
save_stage 1_spares
puts "spares: [expr {([clock milliseconds] - $stage_start) / 1000}] s"
